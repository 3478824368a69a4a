// Pass-through driver and checker

`timescale 1ns / 1ps

module aida_pass_checker #(
  parameter int WIDTH = 576,
  parameter int STAGES = 3,
  parameter int RESET_RELEASE_EDGES = 4
) (
  input  logic             clk,
  input  logic             raw_rst_n,
  input  logic             check_enable,
  output logic [WIDTH-1:0] pass_in,
  input  logic [WIDTH-1:0] pass_out
);

  localparam int HISTORY = 8;

  logic [WIDTH-1:0] history [HISTORY];
  bit               clean [HISTORY];
  int unsigned      edge_count = 0;
  int unsigned      high_edges = 0;
  bit               in_reset = 1;
  int unsigned      checked = 0;
  int unsigned      errors = 0;
  int unsigned      pattern = 0;
  realtime          settle = 0.3;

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

  initial begin
    pass_in = '0;
    for (int i = 0; i < HISTORY; i++)
      clean[i] = 0;
  end

  // Follow the reset synchronizer from the raw reset alone
  always @(posedge clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      high_edges <= 0;
    end else begin
      high_edges <= high_edges + 1;
    end
  end

  always @(negedge clk) begin
    int slot;
    int oldest;

    // Track which of the last edges saw the logic out of reset
    if (!raw_rst_n)
      in_reset = 1;
    else if (high_edges > RESET_RELEASE_EDGES)
      in_reset = 0;

    // Compare with the word sampled STAGES edges ago
    slot = edge_count % HISTORY;
    oldest = (edge_count + HISTORY - (STAGES - 1)) % HISTORY;
    if (check_enable && edge_count >= STAGES && clean[oldest] && clean[(oldest + 1) % HISTORY] && clean[slot]) begin
      checked++;
      if (pass_out !== history[oldest]) begin
        errors++;
        if (errors <= 5)
          $display("%t PASS ERROR: pass_out %h, expected %h", $realtime, pass_out[63:0], history[oldest][63:0]);
      end
    end

    // Drive the next word and remember it
    edge_count++;
    slot = edge_count % HISTORY;
    pass_in = next_word();
    history[slot] = pass_in;
    clean[slot] = !in_reset;
  end

endmodule
