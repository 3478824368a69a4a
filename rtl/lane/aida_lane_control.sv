// Lane operation control

module aida_lane_control #(
  parameter int ROWS_PER_CYCLE = aida_pkg::ROWS_PER_CYCLE
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            op_valid,
  input  logic [3:0]      op_code,
  input  logic            op_size,
  input  logic [1:0]      op_thread,
  input  logic [2:0]      op_rd,
  input  logic [2:0]      op_rs1,
  input  logic [2:0]      op_rs2,
  input  logic [2:0]      op_vrow,
  input  logic [3:0]      op_shamt,
  output logic [3:0]      read0_enable,
  output logic [3:0][5:0] read0_address,
  output logic [3:0]      read1_enable,
  output logic [3:0][5:0] read1_address,
  output logic            read_start,
  output logic [2:0]      read_group,
  output logic            read_dot,
  output logic [3:0][3:0] read_b_select,
  output logic [1:0]      read_vector_bank,
  output logic            operand_alu,
  output logic            operand_multiply,
  output logic            operand_store,
  output logic [3:0]      operand_code,
  output logic [ROWS_PER_CYCLE-1:0]      operand_size,
  output logic [3:0]      operand_shamt,
  output logic [2:0]      operand_group,
  output logic [2:0]      operand_row,
  output logic            execute_alu,
  output logic            execute_multiply,
  output logic [ROWS_PER_CYCLE-1:0]      execute_size,
  output logic [ROWS_PER_CYCLE-1:0]      execute_dot,
  output logic            product_write,
  output logic            product_mac,
  output logic            product_dot,
  output logic [ROWS_PER_CYCLE-1:0]      product_size,
  output logic [2:0]      product_group,
  output logic [1:0]      product_thread,
  output logic [1:0]      result_thread,
  output logic [2:0]      result_rd,
  output logic [2:0]      result_group
);

  localparam int GROUPS = (aida_pkg::ROWS + ROWS_PER_CYCLE - 1) / ROWS_PER_CYCLE;

  // MAC reads ms1/ms2 of two groups, then their md rows, pair after pair
  localparam int MAC_STEPS = 4 * ((GROUPS + 1) / 2);

  typedef struct packed {
    logic [3:0] code;
    logic       size;
    logic [1:0] thread;
    logic [2:0] rd;
    logic [2:0] rs1;
    logic [2:0] rs2;
    logic [2:0] vrow;
    logic [3:0] shamt;
  } fields_t;

  typedef struct packed {
    logic            start;
    logic            md;
    logic            store;
    logic [2:0]      group;
    logic [2:0]      row;
    logic [3:0]      read0;
    logic [3:0][5:0] address0;
    logic [3:0]      read1;
    logic [3:0][5:0] address1;
  } plan_t;

  typedef struct packed {
    logic alu;
    logic mac;
    logic dot;
    logic store;
  } flags_t;

  typedef struct packed {
    logic alu;
    logic mac;
    logic dot;
  } units_t;

  typedef struct packed {
    logic [2:0] group;
    logic [2:0] row;
    logic [3:0] code;
    logic [3:0] shamt;
    logic [1:0] thread;
    logic [2:0] rd;
  } front_t;

  typedef struct packed {
    logic [2:0] group;
    logic [1:0] thread;
    logic [2:0] rd;
  } back_t;

  function automatic logic is_alu(input logic [3:0] code);
    return (code <= aida_pkg::LOP_MOV) || (code == aida_pkg::LOP_SLL) || (code == aida_pkg::LOP_SRL) || (code == aida_pkg::LOP_SRA);
  endfunction

  function automatic logic reads_two(input logic [3:0] code);
    return (code <= aida_pkg::LOP_MAXU) || (code == aida_pkg::LOP_MAC);
  endfunction

  function automatic logic [4:0] step_count(input logic [3:0] code);
    if (is_alu(code) || (code == aida_pkg::LOP_DOT)) begin
      return 5'(GROUPS);
    end else if (code == aida_pkg::LOP_MAC) begin
      return 5'(MAC_STEPS);
    end else if (code == aida_pkg::LOP_STORE) begin
      return 5'(aida_pkg::ROWS);
    end
    return 5'd1;
  endfunction

  // Read plan of one step: which banks read which rows on each copy
  function automatic plan_t schedule(input fields_t fields, input logic [4:0] step);
    plan_t plan;
    int group_index;
    int slot_index;
    int row_index;
    logic in_group;
    plan = '0;
    group_index = 32'(step);
    if (fields.code == aida_pkg::LOP_STORE) begin
      plan.store = 1'b1;
      plan.row = step[2:0];
    end else if (fields.code == aida_pkg::LOP_MAC) begin
      group_index = 2 * 32'(step[4:2]) + 32'(step[0]);
      plan.start = (group_index < GROUPS) && !step[1];
      plan.md = (group_index < GROUPS) && step[1];
    end else if (is_alu(fields.code) || (fields.code == aida_pkg::LOP_DOT)) begin
      plan.start = group_index < GROUPS;
    end
    plan.group = 3'(group_index);
    for (int bank = 0; bank < 4; bank++) begin
      slot_index = (bank - group_index * ROWS_PER_CYCLE) & 3;
      row_index = group_index * ROWS_PER_CYCLE + slot_index;
      in_group = (slot_index < ROWS_PER_CYCLE) && (row_index < aida_pkg::ROWS);
      if (plan.store) begin
        plan.read0[bank] = (32'(step[1:0]) == bank);
        plan.address0[bank] = {fields.thread, fields.rs1, step[2]};
      end else begin
        plan.read0[bank] = (plan.start || plan.md) && in_group;
        plan.address0[bank] = {fields.thread, plan.md ? fields.rd : fields.rs1, row_index[2]};
      end
      if (fields.code == aida_pkg::LOP_DOT) begin
        plan.read1[bank] = plan.start && (32'(fields.vrow[1:0]) == bank);
        plan.address1[bank] = {fields.thread, fields.rs2, fields.vrow[2]};
      end else begin
        plan.read1[bank] = plan.start && in_group && reads_two(fields.code);
        plan.address1[bank] = {fields.thread, fields.rs2, row_index[2]};
      end
    end
    return plan;
  endfunction

  logic    op_valid_q;
  fields_t op_q;
  fields_t hold_q;
  logic    active_q;
  logic [4:0] step_q;
  plan_t   plan_q;
  fields_t fields;
  plan_t   plan;
  logic [4:0] step_next;
  logic    more;
  flags_t  read_flags;
  flags_t  read_flags_q;
  flags_t  operand_flags_q;
  units_t  execute_flags_q;
  units_t  product_flags_q;
  front_t  read_d;
  front_t  read_q;
  front_t  operand_q;
  back_t   execute_q;
  back_t   product_q;
  logic       read_size_q;
  logic [ROWS_PER_CYCLE-1:0]      operand_size_q;
  logic [3:0][3:0] read_b_select_q;
  logic [ROWS_PER_CYCLE-1:0]      execute_size_q;
  logic [ROWS_PER_CYCLE-1:0]      execute_dot_q;
  logic [ROWS_PER_CYCLE-1:0]      product_size_q;
  logic [1:0] result_thread_q;
  logic [2:0] result_rd_q;
  logic [2:0] result_group_q;

  // Capture the operation port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid_q <= 1'b0;
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    op_q.code <= op_code;
    op_q.size <= op_size;
    op_q.thread <= op_thread;
    op_q.rd <= op_rd;
    op_q.rs1 <= op_rs1;
    op_q.rs2 <= op_rs2;
    op_q.vrow <= op_vrow;
    op_q.shamt <= op_shamt;
  end

  // Step 0 is planned straight from the port flops so that its read edge is the next one
  assign fields = op_valid_q ? op_q : hold_q;
  assign plan = op_valid_q ? schedule(op_q, 5'd0) : plan_q;

  // Plan the next step ahead, so later reads come from flops
  assign step_next = op_valid_q ? 5'd1 : step_q + 5'd1;
  assign more = (op_valid_q || active_q) && (step_next < step_count(fields.code));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      plan_q <= '0;
    end else begin
      active_q <= more;
      plan_q <= more ? schedule(fields, step_next) : '0;
    end
  end

  always_ff @(posedge clk) begin
    hold_q <= fields;
    step_q <= step_next;
  end

  // Drive the macro read ports
  assign read0_enable = plan.read0;
  assign read0_address = plan.address0;
  assign read1_enable = plan.read1;
  assign read1_address = plan.address1;
  assign read_start = plan.start;
  assign read_group = plan.group;
  assign read_dot = plan.start && (fields.code == aida_pkg::LOP_DOT);
  assign read_vector_bank = fields.vrow[1:0];

  // Stage pipeline shared by the row slots
  always_comb begin
    read_flags.alu = plan.start && is_alu(fields.code);
    read_flags.mac = plan.start && (fields.code == aida_pkg::LOP_MAC);
    read_flags.dot = read_dot;
    read_flags.store = plan.store;
    read_d.group = plan.group;
    read_d.row = plan.row;
    read_d.code = fields.code;
    read_d.shamt = fields.shamt;
    read_d.thread = fields.thread;
    read_d.rd = fields.rd;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_flags_q <= '0;
      operand_flags_q <= '0;
      execute_flags_q <= '0;
      product_flags_q <= '0;
    end else begin
      read_flags_q <= read_flags;
      operand_flags_q <= read_flags_q;
      execute_flags_q.alu <= operand_flags_q.alu;
      execute_flags_q.mac <= operand_flags_q.mac;
      execute_flags_q.dot <= operand_flags_q.dot;
      product_flags_q <= execute_flags_q;
    end
  end

  always_ff @(posedge clk) begin
    read_q <= read_d;
    operand_q <= read_q;
    execute_q.group <= operand_q.group;
    execute_q.thread <= operand_q.thread;
    execute_q.rd <= operand_q.rd;
    product_q <= execute_q;
  end

  // Select copy 1's read data into each bank's operand B flop: its own bank, or the vector bank for a dot product.
  // The select sits ahead of the operand flops, where the macro read leaves time, and keeps it off the multiplier path.
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      for (int source = 0; source < 4; source++) begin
        if (read_dot) begin
          read_b_select_q[bank][source] <= (32'(fields.vrow[1:0]) == source);
        end else begin
          read_b_select_q[bank][source] <= (source == bank);
        end
      end
    end
  end

  // Give every slot its own size and dot flags, because one flop driving all slots adds gate levels in the multipliers
  always_ff @(posedge clk) begin
    read_size_q <= fields.size;
    for (int slot = 0; slot < ROWS_PER_CYCLE; slot++) begin
      operand_size_q[slot] <= read_size_q;
      execute_size_q[slot] <= operand_size_q[slot];
      execute_dot_q[slot] <= operand_flags_q.dot;
      product_size_q[slot] <= execute_size_q[slot];
    end
  end

  always_ff @(posedge clk) begin
    result_thread_q <= product_q.thread;
    result_rd_q <= product_q.rd;
    result_group_q <= product_q.group;
  end

  assign operand_alu = operand_flags_q.alu;
  assign operand_multiply = operand_flags_q.mac || operand_flags_q.dot;
  assign operand_store = operand_flags_q.store;
  assign operand_code = operand_q.code;
  assign operand_size = operand_size_q;
  assign read_b_select = read_b_select_q;
  assign operand_shamt = operand_q.shamt;
  assign operand_group = operand_q.group;
  assign operand_row = operand_q.row;
  assign execute_alu = execute_flags_q.alu;
  assign execute_multiply = execute_flags_q.mac || execute_flags_q.dot;
  assign execute_size = execute_size_q;
  assign execute_dot = execute_dot_q;
  assign product_write = product_flags_q.alu || product_flags_q.mac;
  assign product_mac = product_flags_q.mac;
  assign product_dot = product_flags_q.dot;
  assign product_size = product_size_q;
  assign product_group = product_q.group;
  assign product_thread = product_q.thread;
  assign result_thread = result_thread_q;
  assign result_rd = result_rd_q;
  assign result_group = result_group_q;

  // The front end issues at most one operation per issue interval
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10) !(op_valid_q && active_q));

endmodule
