// Front-end core

module aida_fe_core
  import aida_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   ctl_start,
  input  logic [127:0] ctl_start_pc,
  output logic [3:0]   sts_running,
  output logic [3:0]   sts_halt,
  output logic         sts_idle,

  output logic         if_valid,
  output logic [12:2]  if_addr,
  input  logic         if_gnt,
  input  logic [31:0]  if_data,

  output logic         dm_valid,
  output logic         dm_write,
  output logic [1:0]   dm_size,
  output logic [13:0]  dm_addr,
  output logic [31:0]  dm_wdata,
  input  logic         dm_gnt,
  input  logic [31:0]  dm_rdata,

  output logic         sc_valid,
  output logic         sc_store,
  output logic [1:0]   sc_thread,
  output logic [2:0]   sc_reg,
  output logic [13:0]  sc_base,
  output logic [13:0]  sc_pitch,
  output logic [7:0]   sc_rowmask,
  input  logic         sc_ready,
  input  logic         ld_done,
  input  logic [3:0]   sc_busy_thread,

  output logic [3:0]   op_valid,
  output logic [15:0]  op_code,
  output logic [3:0]   op_size,
  output logic [7:0]   op_thread,
  output logic [11:0]  op_rd,
  output logic [11:0]  op_rs1,
  output logic [11:0]  op_rs2,
  output logic [11:0]  op_vrow,
  output logic [15:0]  op_shamt,
  output logic [31:0]  op_rowmask,

  output logic         accc_valid,
  output logic         accc_op,
  output logic [1:0]   accc_thread,
  output logic [2:0]   accc_reg,
  output logic [2:0]   accc_row,
  output logic         accc_rowen
);

  // Control inputs
  logic [3:0]   ctl_start_q;
  logic [127:0] ctl_start_pc_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      ctl_start_q <= 4'd0;
    end else begin
      ctl_start_q <= ctl_start;
    end
  end

  always_ff @(posedge clk_core) begin
    ctl_start_pc_q <= ctl_start_pc;
  end

  // Thread state
  logic [1:0]  slot_q;
  logic [3:0]  running_q;
  logic [31:0] pc_q [4];
  logic [3:0]  start_thread;

  assign start_thread = ctl_start_q & ~running_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      slot_q <= 2'd0;
    end else begin
      slot_q <= slot_q + 2'd1;
    end
  end

  // Status from the issue unit and the divider
  logic [3:0]  queue_full;
  logic [3:0]  strided_pending;
  logic [3:0]  thread_quiet;
  logic        div_busy;
  logic        div_ready;
  logic [1:0]  div_owner;
  logic [31:0] div_result;

  // Fetch
  logic fetch_enable;

  assign fetch_enable = running_q[slot_q] && !(div_busy && div_owner == slot_q);
  assign if_valid = fetch_enable;
  assign if_addr = pc_q[slot_q][12:2];

  // Fetch to decode
  logic        d_valid_q;
  logic [1:0]  d_thread_q;
  logic [31:0] d_pc_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      d_valid_q <= 1'b0;
    end else begin
      d_valid_q <= fetch_enable && if_gnt;
    end
  end

  always_ff @(posedge clk_core) begin
    d_thread_q <= slot_q;
    d_pc_q <= pc_q[slot_q];
  end

  // Decode
  logic [31:0] d_immediate;
  logic        d_writes_rd;
  logic        d_use_immediate;
  logic [3:0]  d_alu_operation;
  logic        d_is_lui;
  logic        d_is_auipc;
  logic        d_is_jal;
  logic        d_is_jalr;
  logic        d_is_branch;
  logic        d_is_load;
  logic        d_is_store;
  logic        d_is_mul;
  logic        d_is_div;
  logic        d_is_csr;
  logic        d_is_fence;
  logic        d_is_halt;
  logic        d_is_matrix;
  logic        d_matrix_lane;
  logic        d_matrix_load;
  logic        d_matrix_clear;
  logic        d_matrix_move;
  logic        d_matrix_shift;
  logic [3:0]  d_matrix_code;
  logic        d_matrix_size;
  logic [2:0]  d_matrix_vrow;
  logic [31:0] d_rs1_value;
  logic [31:0] d_rs2_value;

  aida_fe_decode u_decode (
    .instruction(if_data),
    .immediate(d_immediate),
    .writes_rd(d_writes_rd),
    .use_immediate(d_use_immediate),
    .alu_operation(d_alu_operation),
    .is_lui(d_is_lui),
    .is_auipc(d_is_auipc),
    .is_jal(d_is_jal),
    .is_jalr(d_is_jalr),
    .is_branch(d_is_branch),
    .is_load(d_is_load),
    .is_store(d_is_store),
    .is_mul(d_is_mul),
    .is_div(d_is_div),
    .is_csr(d_is_csr),
    .is_fence(d_is_fence),
    .is_halt(d_is_halt),
    .is_matrix(d_is_matrix),
    .matrix_lane(d_matrix_lane),
    .matrix_load(d_matrix_load),
    .matrix_clear(d_matrix_clear),
    .matrix_move(d_matrix_move),
    .matrix_shift(d_matrix_shift),
    .matrix_code(d_matrix_code),
    .matrix_size(d_matrix_size),
    .matrix_vrow(d_matrix_vrow)
  );

  // Write-back to the register file
  logic        w_valid_q;
  logic [1:0]  w_thread_q;
  logic [4:0]  w_rd_q;
  logic        w_write_rd_q;
  logic [31:0] w_data;

  aida_fe_regfile u_regfile (
    .clk_core(clk_core),
    .read_thread(d_thread_q),
    .read_index_a(if_data[19:15]),
    .read_index_b(if_data[24:20]),
    .read_data_a(d_rs1_value),
    .read_data_b(d_rs2_value),
    .write_enable(w_valid_q && w_write_rd_q),
    .write_thread(w_thread_q),
    .write_index(w_rd_q),
    .write_data(w_data)
  );

  // Decode to execute
  logic        x_valid_q;
  logic [1:0]  x_thread_q;
  logic [31:0] x_pc_q;
  logic [31:0] x_instruction_q;
  logic [31:0] x_rs1_value_q;
  logic [31:0] x_rs2_value_q;
  logic [31:0] x_immediate_q;
  logic        x_writes_rd_q;
  logic        x_use_immediate_q;
  logic [3:0]  x_alu_operation_q;
  logic        x_is_lui_q;
  logic        x_is_auipc_q;
  logic        x_is_jal_q;
  logic        x_is_jalr_q;
  logic        x_is_branch_q;
  logic        x_is_load_q;
  logic        x_is_store_q;
  logic        x_is_mul_q;
  logic [31:0] x_mul_a_q;
  logic [31:0] x_mul_b_q;
  logic        x_mul_signed_a_q;
  logic        x_mul_signed_b_q;
  logic        x_mul_high_q;
  logic        x_is_div_q;
  logic        x_is_csr_q;
  logic        x_is_fence_q;
  logic        x_is_halt_q;
  logic        x_is_matrix_q;
  logic        x_matrix_lane_q;
  logic        x_matrix_load_q;
  logic        x_matrix_clear_q;
  logic        x_matrix_move_q;
  logic        x_matrix_shift_q;
  logic [3:0]  x_matrix_code_q;
  logic        x_matrix_size_q;
  logic [2:0]  x_matrix_vrow_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      x_valid_q <= 1'b0;
    end else begin
      x_valid_q <= d_valid_q;
    end
  end

  // Give the multiplier its own operand copies, which keeps its large fan-out off the ALU and branch paths
  always_ff @(posedge clk_core) begin
    if (d_is_mul) begin
      x_mul_a_q <= d_rs1_value;
      x_mul_b_q <= d_rs2_value;
    end
  end

  always_ff @(posedge clk_core) begin
    x_thread_q <= d_thread_q;
    x_pc_q <= d_pc_q;
    x_instruction_q <= if_data;
    x_rs1_value_q <= d_rs1_value;
    x_rs2_value_q <= d_rs2_value;
    x_immediate_q <= d_immediate;
    x_writes_rd_q <= d_writes_rd;
    x_use_immediate_q <= d_use_immediate;
    x_alu_operation_q <= d_alu_operation;
    x_is_lui_q <= d_is_lui;
    x_is_auipc_q <= d_is_auipc;
    x_is_jal_q <= d_is_jal;
    x_is_jalr_q <= d_is_jalr;
    x_is_branch_q <= d_is_branch;
    x_is_load_q <= d_is_load;
    x_is_store_q <= d_is_store;
    x_is_mul_q <= d_is_mul;
    x_mul_signed_a_q <= if_data[13:12] != 2'b11;
    x_mul_signed_b_q <= if_data[13:12] == 2'b01;
    x_mul_high_q <= if_data[13:12] != 2'b00;
    x_is_div_q <= d_is_div;
    x_is_csr_q <= d_is_csr;
    x_is_fence_q <= d_is_fence;
    x_is_halt_q <= d_is_halt;
    x_is_matrix_q <= d_is_matrix;
    x_matrix_lane_q <= d_matrix_lane;
    x_matrix_load_q <= d_matrix_load;
    x_matrix_clear_q <= d_matrix_clear;
    x_matrix_move_q <= d_matrix_move;
    x_matrix_shift_q <= d_matrix_shift;
    x_matrix_code_q <= d_matrix_code;
    x_matrix_size_q <= d_matrix_size;
    x_matrix_vrow_q <= d_matrix_vrow;
  end

  // Compute ALU result, branch and addresses
  logic [2:0]  x_funct3;
  logic [31:0] x_alu_result;
  logic [31:0] x_pc_target;
  logic [31:0] x_pc_sequential;
  logic [31:0] x_address;
  logic        x_equal;
  logic        x_less;
  logic        x_less_unsigned;
  logic        x_taken;
  logic        x_redirect;

  assign x_funct3 = x_instruction_q[14:12];

  aida_fe_alu u_alu (
    .operation(x_alu_operation_q),
    .operand_a(x_rs1_value_q),
    .operand_b(x_use_immediate_q ? x_immediate_q : x_rs2_value_q),
    .result(x_alu_result)
  );

  assign x_pc_target = x_pc_q + x_immediate_q;
  assign x_pc_sequential = x_pc_q + 32'd4;
  assign x_address = x_rs1_value_q + x_immediate_q;
  assign x_equal = x_rs1_value_q == x_rs2_value_q;
  assign x_less = $signed(x_rs1_value_q) < $signed(x_rs2_value_q);
  assign x_less_unsigned = x_rs1_value_q < x_rs2_value_q;

  always_comb begin
    case (x_funct3)
      3'b000: x_taken = x_equal;
      3'b001: x_taken = !x_equal;
      3'b100: x_taken = x_less;
      3'b101: x_taken = !x_less;
      3'b110: x_taken = x_less_unsigned;
      default: x_taken = !x_less_unsigned;
    endcase
  end

  assign x_redirect = x_is_jal_q || x_is_jalr_q || (x_is_branch_q && x_taken);

  // Decide replays
  logic x_replay;
  logic x_fire;
  logic x_halt_fire;
  logic x_div_start;
  logic x_div_consume;

  assign x_div_consume = x_valid_q && x_is_div_q && div_ready && div_owner == x_thread_q;
  assign x_div_start = x_valid_q && x_is_div_q && !div_busy && !div_ready;

  // A thread replays while its queue is full, while a scalar access would pass its strided
  // accesses, while a fence or halt waits for its matrix work, and until its quotient is ready.
  assign x_replay = (x_is_matrix_q && queue_full[x_thread_q])
                    || ((x_is_load_q || x_is_store_q) && strided_pending[x_thread_q])
                    || ((x_is_fence_q || x_is_halt_q) && !thread_quiet[x_thread_q])
                    || (x_is_div_q && !x_div_consume);
  assign x_fire = x_valid_q && !x_replay;
  assign x_halt_fire = x_fire && x_is_halt_q;

  // Access CSRs, start multiply and divide
  logic [31:0] x_csr_read_data;
  logic [7:0]  x_rowmask;
  logic [31:0] w_product;
  logic        m_is_mul_q;

  aida_fe_csr u_csr (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .thread(x_thread_q),
    .address(x_instruction_q[31:20]),
    .access(x_fire && x_is_csr_q),
    .operation(x_funct3[1:0]),
    .source(x_funct3[2] ? x_immediate_q[7:0] : x_rs1_value_q[7:0]),
    .read_data(x_csr_read_data),
    .rowmask(x_rowmask)
  );

  aida_fe_mul u_mul (
    .clk_core(clk_core),
    .enable(x_valid_q && x_is_mul_q),
    .operand_a(x_mul_a_q),
    .operand_b(x_mul_b_q),
    .signed_a(x_mul_signed_a_q),
    .signed_b(x_mul_signed_b_q),
    .high(x_mul_high_q),
    .enable_memory(m_is_mul_q),
    .result(w_product)
  );

  aida_fe_div u_div (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .start(x_div_start),
    .start_thread(x_thread_q),
    .dividend(x_rs1_value_q),
    .divisor(x_rs2_value_q),
    .signed_op(!x_funct3[0]),
    .remainder_op(x_funct3[1]),
    .consume(x_div_consume),
    .busy(div_busy),
    .ready(div_ready),
    .owner(div_owner),
    .result(div_result)
  );

  // Select the result. The program-counter results are picked in the memory stage, after their adders.
  logic [31:0] x_result;

  always_comb begin
    if (x_is_lui_q) begin
      x_result = x_immediate_q;
    end else if (x_is_csr_q) begin
      x_result = x_csr_read_data;
    end else if (x_is_div_q) begin
      x_result = div_result;
    end else begin
      x_result = x_alu_result;
    end
  end

  // Push matrix operations
  logic [3:0] x_shamt;

  assign x_shamt = x_matrix_size_q ? x_rs2_value_q[3:0] : {1'b0, x_rs2_value_q[2:0]};

  aida_fe_issue u_issue (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .push_valid(x_fire && x_is_matrix_q),
    .push_thread(x_thread_q),
    .push_lane(x_matrix_lane_q),
    .push_load(x_matrix_load_q),
    .push_clear(x_matrix_clear_q),
    .push_move(x_matrix_move_q),
    .push_code(x_matrix_code_q),
    .push_size(x_matrix_size_q),
    .push_rd(x_instruction_q[9:7]),
    .push_rs1(x_matrix_code_q == LOP_STORE ? x_instruction_q[9:7] : x_instruction_q[17:15]),
    .push_rs2(x_instruction_q[22:20]),
    .push_vrow(x_matrix_vrow_q),
    .push_shamt(x_matrix_shift_q ? x_shamt : 4'd0),
    .push_rowmask(x_rowmask),
    .push_base(x_rs1_value_q[13:0]),
    .push_pitch(x_rs2_value_q[13:0]),
    .queue_full(queue_full),
    .strided_pending(strided_pending),
    .thread_quiet(thread_quiet),
    .sc_valid(sc_valid),
    .sc_store(sc_store),
    .sc_thread(sc_thread),
    .sc_reg(sc_reg),
    .sc_base(sc_base),
    .sc_pitch(sc_pitch),
    .sc_rowmask(sc_rowmask),
    .sc_ready(sc_ready),
    .ld_done(ld_done),
    .sc_busy_thread(sc_busy_thread),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_size(op_size),
    .op_thread(op_thread),
    .op_rd(op_rd),
    .op_rs1(op_rs1),
    .op_rs2(op_rs2),
    .op_vrow(op_vrow),
    .op_shamt(op_shamt),
    .op_rowmask(op_rowmask),
    .accc_valid(accc_valid),
    .accc_op(accc_op),
    .accc_thread(accc_thread),
    .accc_reg(accc_reg),
    .accc_row(accc_row),
    .accc_rowen(accc_rowen)
  );

  // Execute to memory
  logic        m_valid_q;
  logic [1:0]  m_thread_q;
  logic        m_redirect_q;
  logic        m_is_jalr_q;
  logic        m_is_auipc_q;
  logic        m_is_link_q;
  logic [31:0] m_pc_target_q;
  logic [31:0] m_pc_sequential_q;
  logic [31:1] m_jump_address_q;
  logic [31:0] m_next_pc;
  logic [31:0] m_result;
  logic [4:0]  m_rd_q;
  logic        m_write_rd_q;
  logic [31:0] m_result_q;
  logic        m_is_load_q;
  logic        m_is_store_q;
  logic [2:0]  m_funct3_q;
  logic [13:0] m_address_q;
  logic [31:0] m_store_data_q;
  logic [13:0] x_aligned_address;

  // Clear the address bits below the size, so a misaligned access reaches its aligned unit
  always_comb begin
    x_aligned_address = x_address[13:0];
    if (x_funct3[1]) begin
      x_aligned_address[1:0] = 2'b00;
    end else if (x_funct3[0]) begin
      x_aligned_address[0] = 1'b0;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      m_valid_q <= 1'b0;
    end else begin
      m_valid_q <= x_fire && !x_is_halt_q;
    end
  end

  always_ff @(posedge clk_core) begin
    m_thread_q <= x_thread_q;
    m_redirect_q <= x_redirect;
    m_is_jalr_q <= x_is_jalr_q;
    m_is_auipc_q <= x_is_auipc_q;
    m_is_link_q <= x_is_jal_q || x_is_jalr_q;
    m_pc_target_q <= x_pc_target;
    m_pc_sequential_q <= x_pc_sequential;
    m_jump_address_q <= x_address[31:1];
    m_rd_q <= x_instruction_q[11:7];
    m_write_rd_q <= x_writes_rd_q && x_instruction_q[11:7] != 5'd0;
    m_result_q <= x_result;
    m_is_load_q <= x_is_load_q;
    m_is_store_q <= x_is_store_q;
    m_is_mul_q <= x_is_mul_q;
    m_funct3_q <= x_funct3;
    m_address_q <= x_aligned_address;
    m_store_data_q <= x_rs2_value_q;
  end

  // Pick the next program counter and the program-counter results
  always_comb begin
    if (!m_redirect_q) begin
      m_next_pc = m_pc_sequential_q;
    end else if (m_is_jalr_q) begin
      m_next_pc = {m_jump_address_q, 1'b0};
    end else begin
      m_next_pc = m_pc_target_q;
    end
  end

  always_comb begin
    if (m_is_auipc_q) begin
      m_result = m_pc_target_q;
    end else if (m_is_link_q) begin
      m_result = m_pc_sequential_q;
    end else begin
      m_result = m_result_q;
    end
  end

  // Request the scalar access
  logic m_denied;

  assign dm_valid = m_valid_q && (m_is_load_q || m_is_store_q);
  assign dm_write = m_is_store_q;
  assign dm_size = m_funct3_q[1:0];
  assign dm_addr = m_address_q;
  assign dm_wdata = m_store_data_q;
  assign m_denied = dm_valid && !dm_gnt;

  // Memory to write-back
  logic        w_is_load_q;
  logic        w_is_mul_q;
  logic [2:0]  w_funct3_q;
  logic [1:0]  w_offset_q;
  logic [31:0] w_result_q;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      w_valid_q <= 1'b0;
    end else begin
      w_valid_q <= m_valid_q && !m_denied;
    end
  end

  always_ff @(posedge clk_core) begin
    w_thread_q <= m_thread_q;
    w_rd_q <= m_rd_q;
    w_write_rd_q <= m_write_rd_q;
    w_is_load_q <= m_is_load_q;
    w_funct3_q <= m_funct3_q;
    w_offset_q <= m_address_q[1:0];
    w_is_mul_q <= m_is_mul_q;
    w_result_q <= m_result;
  end

  // Extract and extend the loaded unit
  logic [7:0]  w_byte;
  logic [15:0] w_half;
  logic [31:0] w_load_data;

  assign w_byte = dm_rdata[8*w_offset_q +: 8];
  assign w_half = w_offset_q[1] ? dm_rdata[31:16] : dm_rdata[15:0];

  always_comb begin
    case (w_funct3_q)
      3'b000: w_load_data = {{24{w_byte[7]}}, w_byte};
      3'b001: w_load_data = {{16{w_half[15]}}, w_half};
      3'b100: w_load_data = {24'd0, w_byte};
      3'b101: w_load_data = {16'd0, w_half};
      default: w_load_data = dm_rdata;
    endcase
  end

  // Select the loaded unit last, since the scratchpad data arrives latest
  always_comb begin
    if (w_is_load_q) begin
      w_data = w_load_data;
    end else if (w_is_mul_q) begin
      w_data = w_product;
    end else begin
      w_data = w_result_q;
    end
  end

  // Advance the program counter from the memory stage. A replay leaves it on its own instruction.
  always_ff @(posedge clk_core) begin
    for (int t = 0; t < 4; t++) begin
      if (start_thread[t]) begin
        pc_q[t] <= ctl_start_pc_q[32*t +: 32];
      end else if (m_valid_q && !m_denied && m_thread_q == 2'(t)) begin
        pc_q[t] <= m_next_pc;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      running_q <= 4'd0;
      sts_halt <= 4'd0;
      sts_idle <= 1'b1;
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (start_thread[t]) begin
          running_q[t] <= 1'b1;
        end else if (x_halt_fire && x_thread_q == 2'(t)) begin
          running_q[t] <= 1'b0;
        end
        sts_halt[t] <= x_halt_fire && x_thread_q == 2'(t);
      end
      sts_idle <= &thread_quiet;
    end
  end

  assign sts_running = running_q;

  // Check that stage threads follow the slot
  a_barrel_order: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !x_valid_q || x_thread_q == slot_q - 2'd2);
  a_single_div_owner: assert property (@(posedge clk_core) disable iff (rst_n !== 1'b1 || $time < 10)
    !x_div_start || !(div_busy || div_ready));

endmodule
