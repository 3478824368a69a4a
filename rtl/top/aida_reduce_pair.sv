// Registered partial-sum adder

module aida_reduce_pair
  import aida_pkg::*;
(
  input  logic                         clk,
  input  logic [32*ROWS_PER_CYCLE-1:0] psum_a,
  input  logic [32*ROWS_PER_CYCLE-1:0] psum_b,
  output logic [32*ROWS_PER_CYCLE-1:0] pair_sum
);

  logic [32*ROWS_PER_CYCLE-1:0] pair_q;

  // Build both upper halves beside the lower one and pick by the lower carry.
  // Synthesis maps a plain 32-bit sum as one carry chain that misses clk_core.
  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    logic [16:0] low;
    logic [15:0] high;
    low = {1'b0, a[15:0]} + {1'b0, b[15:0]};
    high = low[16] ? a[31:16] + b[31:16] + 16'd1 : a[31:16] + b[31:16];
    return {high, low[15:0]};
  endfunction

  // Add the two inputs slot by slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROWS_PER_CYCLE; slot++) begin
      pair_q[32*slot +: 32] <= add(psum_a[32*slot +: 32], psum_b[32*slot +: 32]);
    end
  end

  assign pair_sum = pair_q;

endmodule
