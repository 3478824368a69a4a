// Reset synchronizer

module aida_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic rst_n
);

  logic stage1_q;
  logic stage2_q;
  logic hold1_q;
  logic hold2_q;

  // Assert asynchronously, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Retime both edges so that no flop sees the asynchronous assertion as data
  always_ff @(posedge clk) begin
    hold1_q <= stage2_q;
    hold2_q <= hold1_q;
  end

  assign rst_n = hold2_q;

endmodule
