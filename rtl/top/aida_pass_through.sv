// Pass-through register stages

module aida_pass_through #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pass_in,
  output logic [WIDTH-1:0] pass_out
);

  logic [WIDTH-1:0] stage1_q;
  logic [WIDTH-1:0] stage2_q;
  logic [WIDTH-1:0] stage3_q;

  // Shift every bit through its own three flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_q <= '0;
      stage2_q <= '0;
      stage3_q <= '0;
    end else begin
      stage1_q <= pass_in;
      stage2_q <= stage1_q;
      stage3_q <= stage2_q;
    end
  end

  assign pass_out = stage3_q;

endmodule
