// Lane row slot

module aida_lane_slot #(
  parameter int SLOT = 0,
  parameter int ROWS_PER_CYCLE = aida_pkg::ROWS_PER_CYCLE
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        read_start,
  input  logic [2:0]  read_group,
  input  logic        operand_load,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  input  logic        operand_alu,
  input  logic        operand_multiply,
  input  logic [3:0]  operand_code,
  input  logic        operand_size,
  input  logic [3:0]  operand_shamt,
  input  logic        execute_alu,
  input  logic        execute_multiply,
  input  logic        execute_size,
  input  logic        execute_dot,
  input  logic        product_write,
  input  logic        product_mac,
  input  logic        product_dot,
  input  logic        product_size,
  output logic        operand_clk,
  output logic        write_valid_q,
  output logic [63:0] result_q,
  output logic [31:0] psum_q
);

  logic        row_present;
  logic        valid_read_q;
  logic        valid_operand_q;
  logic        valid_execute_q;
  logic        valid_product_q;
  logic        alu_enable;
  logic        mac_enable;
  logic        mac_clk;
  logic [63:0] alu_result;
  logic [63:0] alu_execute_q;
  logic [63:0] alu_product_q;
  logic [127:0] product_q;
  logic [63:0] mac_sum;
  logic [31:0] row_sum;

  // Check that the slot has a row in this group, since R = 3 leaves one slot empty in the last group
  assign row_present = (32'(read_group) * ROWS_PER_CYCLE + SLOT) < aida_pkg::ROWS;

  // Slot valid bits, one per stage; write enable and partial sum depend on these alone
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_read_q <= 1'b0;
      valid_operand_q <= 1'b0;
      valid_execute_q <= 1'b0;
      valid_product_q <= 1'b0;
      write_valid_q <= 1'b0;
    end else begin
      valid_read_q <= read_start & row_present;
      valid_operand_q <= valid_read_q;
      valid_execute_q <= valid_operand_q;
      valid_product_q <= valid_execute_q;
      write_valid_q <= valid_product_q & product_write;
    end
  end

  // Gate the ALU pipeline, which also clocks the operand flops at the macro pins
  assign alu_enable = operand_load | (valid_operand_q & operand_alu) | (valid_execute_q & execute_alu) | (valid_product_q & product_write);

  aida_clock_gate u_alu_gate (
    .clk(clk),
    .enable(alu_enable),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .gclk(operand_clk)
  );

  // Gate the multiply-accumulate pipe
  assign mac_enable = (valid_operand_q & operand_multiply) | (valid_execute_q & execute_multiply) | product_dot;

  aida_clock_gate u_mac_gate (
    .clk(clk),
    .enable(mac_enable),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .gclk(mac_clk)
  );

  // ALU, then two delay stages to the common write-back depth
  aida_lane_alu u_alu (
    .code(operand_code),
    .size(operand_size),
    .shamt(operand_shamt),
    .operand_a(operand_a),
    .operand_b(operand_b),
    .result(alu_result)
  );

  always_ff @(posedge operand_clk) begin
    alu_execute_q <= alu_result;
    alu_product_q <= alu_execute_q;
  end

  // Multiply in two stages
  aida_lane_mul16 u_mul0 (
    .clk(mac_clk),
    .operand_size(operand_size),
    .operand_a(operand_a[15:0]),
    .operand_b(operand_b[15:0]),
    .execute_size(execute_size),
    .execute_dot(execute_dot),
    .product(product_q[31:0])
  );

  aida_lane_mul16 u_mul1 (
    .clk(mac_clk),
    .operand_size(operand_size),
    .operand_a(operand_a[31:16]),
    .operand_b(operand_b[31:16]),
    .execute_size(execute_size),
    .execute_dot(execute_dot),
    .product(product_q[63:32])
  );

  aida_lane_mul16 u_mul2 (
    .clk(mac_clk),
    .operand_size(operand_size),
    .operand_a(operand_a[47:32]),
    .operand_b(operand_b[47:32]),
    .execute_size(execute_size),
    .execute_dot(execute_dot),
    .product(product_q[95:64])
  );

  aida_lane_mul16 u_mul3 (
    .clk(mac_clk),
    .operand_size(operand_size),
    .operand_a(operand_a[63:48]),
    .operand_b(operand_b[63:48]),
    .execute_size(execute_size),
    .execute_dot(execute_dot),
    .product(product_q[127:96])
  );

  // Accumulate into md, which arrives on operand A with the product; elements wrap
  always_comb begin
    for (int half = 0; half < 4; half++) begin
      if (product_size) begin
        mac_sum[16 * half +: 16] = operand_a[16 * half +: 16] + product_q[32 * half +: 16];
      end else begin
        mac_sum[16 * half +: 8] = operand_a[16 * half +: 8] + product_q[32 * half +: 8];
        mac_sum[16 * half + 8 +: 8] = operand_a[16 * half + 8 +: 8] + product_q[32 * half + 16 +: 8];
      end
    end
  end

  always_ff @(posedge operand_clk) begin
    if (product_mac) begin
      result_q <= mac_sum;
    end else begin
      result_q <= alu_product_q;
    end
  end

  // Sum the row's four multiplier words
  assign row_sum = product_q[31:0] + product_q[63:32] + product_q[95:64] + product_q[127:96];

  // Zero the partial sum of a slot that carries no row
  always_ff @(posedge mac_clk) begin
    if (product_dot) begin
      psum_q <= valid_product_q ? row_sum : 32'd0;
    end
  end

endmodule
