// Aida-MVU lane partition

module aida_lane #(
  parameter int ROWS_PER_CYCLE = aida_pkg::ROWS_PER_CYCLE
) (
  input  logic                           clk_core,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [aida_pkg::LANE_SCAN_CHAINS-1:0] scan_in,
  output logic [aida_pkg::LANE_SCAN_CHAINS-1:0] scan_out,
  input  logic                           op_valid,
  input  logic [3:0]                     op_code,
  input  logic                           op_size,
  input  logic [1:0]                     op_thread,
  input  logic [2:0]                     op_rd,
  input  logic [2:0]                     op_rs1,
  input  logic [2:0]                     op_rs2,
  input  logic [2:0]                     op_vrow,
  input  logic [3:0]                     op_shamt,
  input  logic [7:0]                     op_rowmask,
  input  logic                           ld_valid,
  input  logic [1:0]                     ld_thread,
  input  logic [2:0]                     ld_reg,
  input  logic [2:0]                     ld_row,
  input  logic                           ld_rowen,
  input  logic [63:0]                    ld_data,
  output logic                           st_valid,
  output logic [2:0]                     st_row,
  output logic [63:0]                    st_data,
  input  logic                           acc_valid,
  input  logic [1:0]                     acc_thread,
  input  logic [2:0]                     acc_reg,
  input  logic [2:0]                     acc_row,
  input  logic                           acc_rowen,
  input  logic [63:0]                    acc_data,
  output logic                           psum_valid,
  output logic [1:0]                     psum_thread,
  output logic [2:0]                     psum_row,
  output logic [32*ROWS_PER_CYCLE-1:0]   psum_data
);

  localparam int R = ROWS_PER_CYCLE;

  // Find the bank and the address half of the row that a slot carries in a group
  function automatic logic [1:0] slot_bank(input logic [2:0] group, input int slot);
    int row_index;
    row_index = 32'(group) * R + slot;
    return row_index[1:0];
  endfunction

  function automatic logic slot_half(input logic [2:0] group, input int slot);
    int row_index;
    row_index = 32'(group) * R + slot;
    return row_index[2];
  endfunction

  logic [3:0]      read0_enable;
  logic [3:0][5:0] read0_address;
  logic [3:0]      read1_enable;
  logic [3:0][5:0] read1_address;
  logic            read_start;
  logic [2:0]      read_group;
  logic            read_dot;
  logic [3:0][3:0] read_b_select;
  logic [3:0][63:0] read_b_data;
  logic [1:0]      read_vector_bank;
  logic            vector_hit;
  logic            vector_hit_q;
  logic [63:0]     vector_data_q;
  logic            operand_alu;
  logic            operand_multiply;
  logic            operand_store;
  logic [3:0]      operand_code;
  logic [R-1:0]    operand_size;
  logic [3:0]      operand_shamt;
  logic [2:0]      operand_group;
  logic [2:0]      operand_row;
  logic            execute_alu;
  logic            execute_multiply;
  logic [R-1:0]    execute_size;
  logic [R-1:0]    execute_dot;
  logic            product_write;
  logic            product_mac;
  logic            product_dot;
  logic [R-1:0]    product_size;
  logic [2:0]      product_group;
  logic [1:0]      product_thread;
  logic [1:0]      result_thread;
  logic [2:0]      result_rd;
  logic [2:0]      result_group;

  logic            ld_valid_q;
  logic [1:0]      ld_thread_q;
  logic [2:0]      ld_reg_q;
  logic [2:0]      ld_row_q;
  logic [63:0]     ld_data_q;
  logic            acc_valid_q;
  logic [1:0]      acc_thread_q;
  logic [2:0]      acc_reg_q;
  logic [2:0]      acc_row_q;
  logic [63:0]     acc_data_q;

  logic [3:0]      read_done_q;
  logic [63:0]     read0_data [4];
  logic [63:0]     read1_data [4];
  logic [63:0]     operand_a0_q;
  logic [63:0]     operand_b0_q;
  logic [63:0]     operand_a1_q;
  logic [63:0]     operand_b1_q;
  logic [63:0]     operand_a2_q;
  logic [63:0]     operand_b2_q;
  logic [63:0]     operand_a3_q;
  logic [63:0]     operand_b3_q;
  logic [63:0]     operand_a [4];
  logic [63:0]     operand_b [4];
  logic [3:0]      bank_clk;

  logic [R-1:0]    slot_load;
  logic [R-1:0]    slot_clk;
  logic [63:0]     slot_operand_a [R];
  logic [63:0]     slot_operand_b [R];
  logic [R-1:0]    slot_write_valid;
  logic [63:0]     slot_result [R];
  logic [31:0]     slot_psum [R];

  logic [3:0]      load_write;
  logic [3:0]      accumulator_write;
  logic [3:0]      slot_write;
  logic [3:0][5:0] slot_address;
  logic [3:0][63:0] slot_data;
  logic [3:0]      write_enable;
  logic [3:0][5:0] write_address;
  logic [3:0][63:0] write_data;

  // Sequence operations and plan the macro reads
  aida_lane_control #(
    .ROWS_PER_CYCLE(R)
  ) u_control (
    .clk(clk_core),
    .rst_n(rst_n),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_size(op_size),
    .op_thread(op_thread),
    .op_rd(op_rd),
    .op_rs1(op_rs1),
    .op_rs2(op_rs2),
    .op_vrow(op_vrow),
    .op_shamt(op_shamt),
    .read0_enable(read0_enable),
    .read0_address(read0_address),
    .read1_enable(read1_enable),
    .read1_address(read1_address),
    .read_start(read_start),
    .read_group(read_group),
    .read_dot(read_dot),
    .read_b_select(read_b_select),
    .read_vector_bank(read_vector_bank),
    .operand_alu(operand_alu),
    .operand_multiply(operand_multiply),
    .operand_store(operand_store),
    .operand_code(operand_code),
    .operand_size(operand_size),
    .operand_shamt(operand_shamt),
    .operand_group(operand_group),
    .operand_row(operand_row),
    .execute_alu(execute_alu),
    .execute_multiply(execute_multiply),
    .execute_size(execute_size),
    .execute_dot(execute_dot),
    .product_write(product_write),
    .product_mac(product_mac),
    .product_dot(product_dot),
    .product_size(product_size),
    .product_group(product_group),
    .product_thread(product_thread),
    .result_thread(result_thread),
    .result_rd(result_rd),
    .result_group(result_group)
  );

  // Capture load and accumulator rows
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ld_valid_q <= 1'b0;
      acc_valid_q <= 1'b0;
    end else begin
      ld_valid_q <= ld_valid;
      acc_valid_q <= acc_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    ld_thread_q <= ld_thread;
    ld_reg_q <= ld_reg;
    ld_row_q <= ld_row;
    ld_data_q <= ld_data;
    acc_thread_q <= acc_thread;
    acc_reg_q <= acc_reg;
    acc_row_q <= acc_row;
    acc_data_q <= acc_data;
  end

  // Register-file banks
  aida_rf_bank u_bank0 (
    .clk(clk_core),
    .write_enable(write_enable[0]),
    .write_address(write_address[0]),
    .write_data(write_data[0]),
    .read0_enable(read0_enable[0]),
    .read0_address(read0_address[0]),
    .read0_data(read0_data[0]),
    .read1_enable(read1_enable[0]),
    .read1_address(read1_address[0]),
    .read1_data(read1_data[0])
  );

  aida_rf_bank u_bank1 (
    .clk(clk_core),
    .write_enable(write_enable[1]),
    .write_address(write_address[1]),
    .write_data(write_data[1]),
    .read0_enable(read0_enable[1]),
    .read0_address(read0_address[1]),
    .read0_data(read0_data[1]),
    .read1_enable(read1_enable[1]),
    .read1_address(read1_address[1]),
    .read1_data(read1_data[1])
  );

  aida_rf_bank u_bank2 (
    .clk(clk_core),
    .write_enable(write_enable[2]),
    .write_address(write_address[2]),
    .write_data(write_data[2]),
    .read0_enable(read0_enable[2]),
    .read0_address(read0_address[2]),
    .read0_data(read0_data[2]),
    .read1_enable(read1_enable[2]),
    .read1_address(read1_address[2]),
    .read1_data(read1_data[2])
  );

  aida_rf_bank u_bank3 (
    .clk(clk_core),
    .write_enable(write_enable[3]),
    .write_address(write_address[3]),
    .write_data(write_data[3]),
    .read0_enable(read0_enable[3]),
    .read0_address(read0_address[3]),
    .read0_data(read0_data[3]),
    .read1_enable(read1_enable[3]),
    .read1_address(read1_address[3]),
    .read1_data(read1_data[3])
  );

  // Mark the banks read at each edge to open their operand clocks
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      read_done_q <= 4'd0;
    end else begin
      read_done_q <= read0_enable | read1_enable;
    end
  end

  // Forward the vector row when its bank writes that row at the read edge.
  // A producer issued RAW_DISTANCE cycles ahead writes rows 4 to 7 at the very edge at which a dot product reads its vector.
  assign vector_hit = read_dot && write_enable[read_vector_bank] && (write_address[read_vector_bank] == read1_address[read_vector_bank]);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      vector_hit_q <= 1'b0;
    end else begin
      vector_hit_q <= vector_hit;
    end
  end

  always_ff @(posedge clk_core) begin
    if (vector_hit) begin
      vector_data_q <= write_data[read_vector_bank];
    end
  end

  // Copy 1 data for each bank's operand B flop: its own read, or the dot product's vector row
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      read_b_data[bank] = '0;
      for (int source = 0; source < 4; source++) begin
        read_b_data[bank] = read_b_data[bank] | ({64{read_b_select[bank][source]}} & read1_data[source]);
      end
      if (vector_hit_q) begin
        read_b_data[bank] = vector_data_q;
      end
    end
  end

  // Clock each bank's operand flops with the ALU gate of slot (bank mod R)
  always_comb begin
    slot_load = '0;
    for (int bank = 0; bank < 4; bank++) begin
      slot_load[bank % R] = slot_load[bank % R] | read_done_q[bank];
      bank_clk[bank] = slot_clk[bank % R];
    end
  end

  always_ff @(posedge bank_clk[0]) begin
    operand_a0_q <= read0_data[0];
    operand_b0_q <= read_b_data[0];
  end

  always_ff @(posedge bank_clk[1]) begin
    operand_a1_q <= read0_data[1];
    operand_b1_q <= read_b_data[1];
  end

  always_ff @(posedge bank_clk[2]) begin
    operand_a2_q <= read0_data[2];
    operand_b2_q <= read_b_data[2];
  end

  always_ff @(posedge bank_clk[3]) begin
    operand_a3_q <= read0_data[3];
    operand_b3_q <= read_b_data[3];
  end

  assign operand_a[0] = operand_a0_q;
  assign operand_b[0] = operand_b0_q;
  assign operand_a[1] = operand_a1_q;
  assign operand_b[1] = operand_b1_q;
  assign operand_a[2] = operand_a2_q;
  assign operand_b[2] = operand_b2_q;
  assign operand_a[3] = operand_a3_q;
  assign operand_b[3] = operand_b3_q;

  // Select each slot's operands
  always_comb begin
    for (int slot = 0; slot < R; slot++) begin
      slot_operand_a[slot] = operand_a[slot_bank(operand_group, slot)];
      slot_operand_b[slot] = operand_b[slot_bank(operand_group, slot)];
    end
  end

  // Row slots
  for (genvar slot = 0; slot < R; slot++) begin : g_slot
    aida_lane_slot #(
      .SLOT(slot),
      .ROWS_PER_CYCLE(R)
    ) u_slot (
      .clk(clk_core),
      .rst_n(rst_n),
      .test_mode(test_mode),
      .read_start(read_start),
      .read_group(read_group),
      .operand_load(slot_load[slot]),
      .operand_a(slot_operand_a[slot]),
      .operand_b(slot_operand_b[slot]),
      .operand_alu(operand_alu),
      .operand_multiply(operand_multiply),
      .operand_code(operand_code),
      .operand_size(operand_size[slot]),
      .operand_shamt(operand_shamt),
      .execute_alu(execute_alu),
      .execute_multiply(execute_multiply),
      .execute_size(execute_size[slot]),
      .execute_dot(execute_dot[slot]),
      .product_write(product_write),
      .product_mac(product_mac),
      .product_dot(product_dot),
      .product_size(product_size[slot]),
      .operand_clk(slot_clk[slot]),
      .write_valid_q(slot_write_valid[slot]),
      .result_q(slot_result[slot]),
      .psum_q(slot_psum[slot])
    );

    assign psum_data[32 * slot +: 32] = slot_psum[slot];
  end

  // Route slot results to their banks
  always_comb begin
    slot_write = '0;
    slot_address = '0;
    slot_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int slot = 0; slot < R; slot++) begin
        if (slot_write_valid[slot] && (32'(slot_bank(result_group, slot)) == bank)) begin
          slot_write[bank] = 1'b1;
          slot_address[bank] = {result_thread, result_rd, slot_half(result_group, slot)};
          slot_data[bank] = slot_result[slot];
        end
      end
    end
  end

  // Write port of each bank: load row, accumulator row or slot result
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      load_write[bank] = ld_valid_q && (32'(ld_row_q[1:0]) == bank);
      accumulator_write[bank] = acc_valid_q && (32'(acc_row_q[1:0]) == bank);
      write_enable[bank] = load_write[bank] | accumulator_write[bank] | slot_write[bank];
      if (load_write[bank]) begin
        write_address[bank] = {ld_thread_q, ld_reg_q, ld_row_q[2]};
        write_data[bank] = ld_data_q;
      end else if (accumulator_write[bank]) begin
        write_address[bank] = {acc_thread_q, acc_reg_q, acc_row_q[2]};
        write_data[bank] = acc_data_q;
      end else begin
        write_address[bank] = slot_address[bank];
        write_data[bank] = slot_data[bank];
      end
    end
  end

  // Store rows leave one per cycle
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      st_valid <= 1'b0;
    end else begin
      st_valid <= operand_store;
    end
  end

  always_ff @(posedge clk_core) begin
    if (operand_store) begin
      st_row <= operand_row;
      st_data <= operand_a[operand_row[1:0]];
    end
  end

  // Partial-sum group tag
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      psum_valid <= 1'b0;
    end else begin
      psum_valid <= product_dot;
    end
  end

  always_ff @(posedge clk_core) begin
    psum_thread <= product_thread;
    psum_row <= 3'(32'(product_group) * R);
  end

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // A dot-product group's partial sums load exactly 4 edges after its read edge
  assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10) product_dot == $past(read_dot, 4));

  // Every bank takes at most one write source per edge
  for (genvar bank = 0; bank < 4; bank++) begin : g_write_check
    assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10) !(load_write[bank] && accumulator_write[bank]) && !(load_write[bank] && slot_write[bank]) && !(accumulator_write[bank] && slot_write[bank]));
  end

endmodule
