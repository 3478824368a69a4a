// Reset synchronizer timing model

`timescale 1ns / 1ps

module aida_reset_model (
  input logic clk,
  input logic raw_rst_n
);

  logic stage1_q = 1'b0;
  logic stage2_q = 1'b0;
  logic hold1_q = 1'b0;
  logic hold2_q = 1'b0;
  logic in_reset;
  longint unsigned edges = 0;

  // Assert at the second edge after the raw reset falls, release at the fourth after it rises
  always @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  always @(posedge clk) begin
    hold1_q <= stage2_q;
    hold2_q <= hold1_q;
    edges <= edges + 1;
  end

  assign in_reset = (hold2_q !== 1'b1);

endmodule
