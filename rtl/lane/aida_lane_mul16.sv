// Partitioned 16x16 multiplier

module aida_lane_mul16 (
  input  logic        clk,
  input  logic        operand_size,
  input  logic [15:0] operand_a,
  input  logic [15:0] operand_b,
  input  logic        execute_size,
  input  logic        execute_dot,
  output logic [31:0] product
);

  logic        [8:0]  a_high;
  logic        [8:0]  a_low;
  logic        [8:0]  b_high;
  logic        [8:0]  b_low;
  logic signed [17:0] high_high;
  logic signed [17:0] high_low;
  logic signed [17:0] low_high;
  logic signed [17:0] low_low;
  logic        [15:0] high_high_q;
  logic        [15:0] high_low_q;
  logic        [15:0] low_high_q;
  logic        [15:0] low_low_q;
  logic        [31:0] wide_product;
  logic        [16:0] pair_sum;

  // Extend the bytes to nine bits: the low byte is signed only for int8
  assign a_high = {operand_a[15], operand_a[15:8]};
  assign b_high = {operand_b[15], operand_b[15:8]};
  assign a_low = {operand_a[7] & ~operand_size, operand_a[7:0]};
  assign b_low = {operand_b[7] & ~operand_size, operand_b[7:0]};

  // Form the four byte products
  assign high_high = $signed(a_high) * $signed(b_high);
  assign high_low = $signed(a_high) * $signed(b_low);
  assign low_high = $signed(a_low) * $signed(b_high);
  assign low_low = $signed(a_low) * $signed(b_low);

  // Stage 1: byte products, each of which fits 16 bits
  always_ff @(posedge clk) begin
    high_high_q <= high_high[15:0];
    high_low_q <= high_low[15:0];
    low_high_q <= low_high[15:0];
    low_low_q <= low_low[15:0];
  end

  // Combine the byte products into the int16 product
  assign wide_product = {high_high_q, 16'd0} + {{8{high_low_q[15]}}, high_low_q, 8'd0} + {{8{low_high_q[15]}}, low_high_q, 8'd0} + {16'd0, low_low_q};

  // Add the two int8 products for a dot product, so that the row sum takes one word per multiplier
  assign pair_sum = {high_high_q[15], high_high_q} + {low_low_q[15], low_low_q};

  // Stage 2: one int16 product, an int8 pair sum, or two int8 products side by side
  always_ff @(posedge clk) begin
    if (execute_size) begin
      product <= wide_product;
    end else if (execute_dot) begin
      product <= {{15{pair_sum[16]}}, pair_sum};
    end else begin
      product <= {high_high_q, low_low_q};
    end
  end

endmodule
