// Two-stage multiplier

module aida_fe_mul (
  input  logic        clk_core,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        signed_a,
  input  logic        signed_b,
  input  logic        high,
  output logic [31:0] result
);

  logic signed [16:0] a_high;
  logic signed [16:0] a_low;
  logic signed [16:0] b_high;
  logic signed [16:0] b_low;
  logic signed [33:0] product_ll_q;
  logic signed [33:0] product_lh_q;
  logic signed [33:0] product_hl_q;
  logic signed [33:0] product_hh_q;
  logic               high_q;
  logic signed [63:0] product;

  // Split the sign-extended operands into 17-bit halves
  assign a_high = {signed_a & operand_a[31], operand_a[31:16]};
  assign a_low = {1'b0, operand_a[15:0]};
  assign b_high = {signed_b & operand_b[31], operand_b[31:16]};
  assign b_low = {1'b0, operand_b[15:0]};

  // Stage one: four partial products in execute
  always_ff @(posedge clk_core) begin
    if (enable) begin
      product_ll_q <= a_low * b_low;
      product_lh_q <= a_low * b_high;
      product_hl_q <= a_high * b_low;
      product_hh_q <= a_high * b_high;
      high_q <= high;
    end
  end

  // Stage two: sum in the memory stage, 64 bits are enough modulo 2^64
  assign product = (64'(product_hh_q) <<< 32) + (64'(product_lh_q) <<< 16) + (64'(product_hl_q) <<< 16) + 64'(product_ll_q);
  assign result = high_q ? product[63:32] : product[31:0];

endmodule
