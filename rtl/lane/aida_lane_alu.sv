// Partitioned SIMD ALU

module aida_lane_alu (
  input  logic [3:0]  code,
  input  logic        size,
  input  logic [3:0]  shamt,
  input  logic [63:0] operand_a,
  input  logic [63:0] operand_b,
  output logic [63:0] result
);

  logic        subtract;
  logic [3:0]  high_carry_in;
  logic [7:0]  carry_out;
  logic [63:0] sum;
  logic [7:0]  less_signed;
  logic [7:0]  less_unsigned;
  logic [63:0] shift_left;
  logic [63:0] shift_right_logical;
  logic [63:0] shift_right_arithmetic;
  logic [63:0] minimum_signed;
  logic [63:0] maximum_signed;
  logic [63:0] minimum_unsigned;
  logic [63:0] maximum_unsigned;

  // Every compare runs through the subtractor
  assign subtract = (code != aida_pkg::LOP_ADD);

  // Add or subtract in byte chunks, chaining each pair for int16
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      {carry_out[2 * pair], sum[16 * pair +: 8]} = {1'b0, operand_a[16 * pair +: 8]} + {1'b0, operand_b[16 * pair +: 8] ^ {8{subtract}}} + {8'd0, subtract};
      high_carry_in[pair] = size ? carry_out[2 * pair] : subtract;
      {carry_out[2 * pair + 1], sum[16 * pair + 8 +: 8]} = {1'b0, operand_a[16 * pair + 8 +: 8]} + {1'b0, operand_b[16 * pair + 8 +: 8] ^ {8{subtract}}} + {8'd0, high_carry_in[pair]};
    end
  end

  // Compare elements from the difference, held per byte
  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      if (size) begin
        less_unsigned[chunk] = ~carry_out[chunk | 1];
        if (operand_a[16 * (chunk / 2) + 15] != operand_b[16 * (chunk / 2) + 15]) begin
          less_signed[chunk] = operand_a[16 * (chunk / 2) + 15];
        end else begin
          less_signed[chunk] = sum[16 * (chunk / 2) + 15];
        end
      end else begin
        less_unsigned[chunk] = ~carry_out[chunk];
        if (operand_a[8 * chunk + 7] != operand_b[8 * chunk + 7]) begin
          less_signed[chunk] = operand_a[8 * chunk + 7];
        end else begin
          less_signed[chunk] = sum[8 * chunk + 7];
        end
      end
    end
  end

  // Select minimum and maximum per byte
  always_comb begin
    for (int chunk = 0; chunk < 8; chunk++) begin
      minimum_signed[8 * chunk +: 8] = less_signed[chunk] ? operand_a[8 * chunk +: 8] : operand_b[8 * chunk +: 8];
      maximum_signed[8 * chunk +: 8] = less_signed[chunk] ? operand_b[8 * chunk +: 8] : operand_a[8 * chunk +: 8];
      minimum_unsigned[8 * chunk +: 8] = less_unsigned[chunk] ? operand_a[8 * chunk +: 8] : operand_b[8 * chunk +: 8];
      maximum_unsigned[8 * chunk +: 8] = less_unsigned[chunk] ? operand_b[8 * chunk +: 8] : operand_a[8 * chunk +: 8];
    end
  end

  // Shift each element by the element-masked amount
  always_comb begin
    if (size) begin
      for (int element = 0; element < 4; element++) begin
        shift_left[16 * element +: 16] = operand_a[16 * element +: 16] << shamt;
        shift_right_logical[16 * element +: 16] = operand_a[16 * element +: 16] >> shamt;
        shift_right_arithmetic[16 * element +: 16] = $signed(operand_a[16 * element +: 16]) >>> shamt;
      end
    end else begin
      for (int element = 0; element < 8; element++) begin
        shift_left[8 * element +: 8] = operand_a[8 * element +: 8] << shamt[2:0];
        shift_right_logical[8 * element +: 8] = operand_a[8 * element +: 8] >> shamt[2:0];
        shift_right_arithmetic[8 * element +: 8] = $signed(operand_a[8 * element +: 8]) >>> shamt[2:0];
      end
    end
  end

  // Pick the operation
  always_comb begin
    case (code)
      aida_pkg::LOP_ADD: result = sum;
      aida_pkg::LOP_SUB: result = sum;
      aida_pkg::LOP_MIN: result = minimum_signed;
      aida_pkg::LOP_MAX: result = maximum_signed;
      aida_pkg::LOP_MINU: result = minimum_unsigned;
      aida_pkg::LOP_MAXU: result = maximum_unsigned;
      aida_pkg::LOP_SLL: result = shift_left;
      aida_pkg::LOP_SRL: result = shift_right_logical;
      aida_pkg::LOP_SRA: result = shift_right_arithmetic;
      default: result = operand_a;
    endcase
  end

endmodule
