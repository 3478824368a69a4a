// Three-stage multiplier

module aida_fe_mul (
  input  logic        clk_core,
  input  logic        enable,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  input  logic        signed_a,
  input  logic        signed_b,
  input  logic        high,
  input  logic        enable_memory,
  output logic [31:0] result
);

  localparam int DIGITS = 17;

  logic [32:0] a_extended;
  logic [33:0] b_extended;
  logic [33:0] a_double;
  logic [63:0] row [DIGITS + 1];
  logic [63:0] level1 [12];
  logic [63:0] level2 [8];
  logic [63:0] partial_q [8];
  logic        high_q;
  logic [63:0] level3 [6];
  logic [63:0] level4 [4];
  logic [63:0] level5 [3];
  logic [63:0] level6 [2];
  logic [63:0] sum_q;
  logic [63:0] carry_q;
  logic        high_late_q;
  logic [63:0] product;

  // Add three rows without carry propagation
  function automatic logic [127:0] carry_save(input logic [63:0] x, input logic [63:0] y, input logic [63:0] z);
    logic [63:0] sum;
    logic [63:0] carry;
    sum = x ^ y ^ z;
    carry = ((x & y) | (x & z) | (y & z)) << 1;
    return {carry, sum};
  endfunction

  assign a_extended = {signed_a & operand_a[31], operand_a};
  assign b_extended = {{2{signed_b & operand_b[31]}}, operand_b};
  assign a_double = {a_extended, 1'b0};

  // Recode b in radix 4 and build one row per digit. The last row completes the negated digits.
  always_comb begin
    row[DIGITS] = 64'd0;
    for (int j = 0; j < DIGITS; j++) begin
      logic [2:0]  triplet;
      logic        one;
      logic        two;
      logic        negative;
      logic [33:0] magnitude;
      logic [33:0] digit_row;
      triplet = {b_extended[2*j+1], b_extended[2*j], j == 0 ? 1'b0 : b_extended[2*j-1]};
      one = triplet[0] ^ triplet[1];
      two = (triplet == 3'b011) || (triplet == 3'b100);
      negative = triplet[2] && triplet != 3'b111;
      magnitude = two ? a_double : (one ? {a_extended[32], a_extended} : 34'd0);
      digit_row = negative ? ~magnitude : magnitude;
      row[j] = 64'({{30{digit_row[33]}}, digit_row} << (2 * j));
      row[DIGITS][2*j] = negative;
    end
  end

  // Reduce eighteen rows to eight in execute
  always_comb begin
    for (int i = 0; i < 6; i++) begin
      {level1[2*i+1], level1[2*i]} = carry_save(row[3*i], row[3*i+1], row[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      {level2[2*i+1], level2[2*i]} = carry_save(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
  end

  always_ff @(posedge clk_core) begin
    if (enable) begin
      for (int k = 0; k < 8; k++) begin
        partial_q[k] <= level2[k];
      end
      high_q <= high;
    end
  end

  // Reduce eight rows to two in the memory stage
  always_comb begin
    {level3[1], level3[0]} = carry_save(partial_q[0], partial_q[1], partial_q[2]);
    {level3[3], level3[2]} = carry_save(partial_q[3], partial_q[4], partial_q[5]);
    level3[4] = partial_q[6];
    level3[5] = partial_q[7];
    {level4[1], level4[0]} = carry_save(level3[0], level3[1], level3[2]);
    {level4[3], level4[2]} = carry_save(level3[3], level3[4], level3[5]);
    {level5[1], level5[0]} = carry_save(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    {level6[1], level6[0]} = carry_save(level5[0], level5[1], level5[2]);
  end

  always_ff @(posedge clk_core) begin
    if (enable_memory) begin
      sum_q <= level6[0];
      carry_q <= level6[1];
      high_late_q <= high_q;
    end
  end

  // Add the last two rows in write-back, exact modulo 2^64
  assign product = sum_q + carry_q;
  assign result = high_late_q ? product[63:32] : product[31:0];

endmodule
