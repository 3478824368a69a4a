// Integer ALU

module aida_fe_alu (
  input  logic [3:0]  operation,
  input  logic [31:0] operand_a,
  input  logic [31:0] operand_b,
  output logic [31:0] result
);

  logic [31:0] sum;
  logic [31:0] difference;
  logic        less_signed;
  logic        less_unsigned;
  logic [4:0]  shift;

  assign sum = operand_a + operand_b;
  assign difference = operand_a - operand_b;
  assign less_signed = $signed(operand_a) < $signed(operand_b);
  assign less_unsigned = operand_a < operand_b;
  assign shift = operand_b[4:0];

  // Select by {funct7[5], funct3}
  always_comb begin
    case (operation)
      4'b0000: result = sum;
      4'b1000: result = difference;
      4'b0001: result = operand_a << shift;
      4'b0010: result = {31'd0, less_signed};
      4'b0011: result = {31'd0, less_unsigned};
      4'b0100: result = operand_a ^ operand_b;
      4'b0101: result = operand_a >> shift;
      4'b1101: result = 32'($signed(operand_a) >>> shift);
      4'b0110: result = operand_a | operand_b;
      4'b0111: result = operand_a & operand_b;
      default: result = sum;
    endcase
  end

endmodule
