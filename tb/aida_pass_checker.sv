// Pass-through driver and checker

`timescale 1ns / 1ps

module aida_pass_checker #(
  parameter int WIDTH = 576
) (
  input  logic             clk,
  input  logic             raw_rst_n,
  input  logic             check_enable,
  output logic [WIDTH-1:0] pass_in,
  input  logic [WIDTH-1:0] pass_out
);

  // Expected contents of the three stages
  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] stage3;
  int unsigned      edge_count = 0;
  int unsigned      checked = 0;
  int unsigned      zero_checked = 0;
  int unsigned      errors = 0;
  int unsigned      pattern = 0;

  aida_reset_model reset_model (
    .clk(clk),
    .raw_rst_n(raw_rst_n)
  );

  function automatic logic [WIDTH-1:0] random_word();
    logic [WIDTH-1:0] word;
    for (int i = 0; i < WIDTH; i += 32)
      word[i +: 32] = $urandom;
    return word;
  endfunction

  // Pick the next input word
  function automatic logic [WIDTH-1:0] next_word();
    case (pattern)
      1: return {WIDTH{1'b1}};
      2: return '0;
      3: return edge_count[0] ? {WIDTH/2{2'b10}} : {WIDTH/2{2'b01}};
      default: return random_word();
    endcase
  endfunction

  initial
    pass_in = '0;

  // The stages clear while the synchronized reset is low
  always @(posedge clk) begin
    if (reset_model.in_reset) begin
      stage1 <= '0;
      stage2 <= '0;
      stage3 <= '0;
    end else begin
      stage1 <= pass_in;
      stage2 <= stage1;
      stage3 <= stage2;
    end
  end

  // Compare after each edge, then drive the next word
  always @(negedge clk) begin
    if (check_enable) begin
      checked++;
      if (stage3 == '0)
        zero_checked++;
      if (pass_out !== stage3) begin
        errors++;
        if (errors <= 5)
          $display("%t PASS ERROR: pass_out %h..., expected %h...", $realtime, pass_out[575:512], stage3[575:512]);
      end
    end
    edge_count++;
    pass_in = next_word();
  end

endmodule
