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

  // Add the two inputs slot by slot
  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROWS_PER_CYCLE; slot++) begin
      pair_q[32*slot +: 32] <= psum_a[32*slot +: 32] + psum_b[32*slot +: 32];
    end
  end

  assign pair_sum = pair_q;

endmodule
