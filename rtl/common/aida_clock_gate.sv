// Clock gate wrapper

module aida_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_mode,
  input  logic rst_n,
  output logic gclk
);

  logic gate_enable;

  // Open the gate during reset so gated flops take their synchronous reset
  assign gate_enable = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK(clk),
    .ENA(gate_enable),
    .SE(test_mode),
    .GCLK(gclk)
  );

endmodule
