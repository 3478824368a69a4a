// Reduction tree and row accumulators

module aida_accumulator
  import aida_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  // Lane partial sums
  input  logic [LANES-1:0]                   psum_valid,
  input  logic [2*LANES-1:0]                 psum_thread,
  input  logic [3*LANES-1:0]                 psum_row,
  input  logic [32*ROWS_PER_CYCLE*LANES-1:0] psum_data,

  // Accumulator commands
  input  logic       accc_valid,
  input  logic       accc_op,
  input  logic [1:0] accc_thread,
  input  logic [2:0] accc_reg,
  input  logic [2:0] accc_row,
  input  logic       accc_rowen,

  // Row moves to the lanes
  output logic [LANES-1:0]           acc_valid,
  output logic [2*LANES-1:0]         acc_thread,
  output logic [3*LANES-1:0]         acc_reg,
  output logic [3*LANES-1:0]         acc_row,
  output logic [LANES-1:0]           acc_rowen,
  output logic [LANE_BITS*LANES-1:0] acc_data,

  output logic group_done
);

  localparam int SLOT_BITS = 32 * ROWS_PER_CYCLE;
  localparam int GROUP_BITS = $clog2(ROW_GROUPS);
  localparam int ROW_VALUE_BITS = 32 * ROWS;

  logic [SLOT_BITS-1:0] pair01_sum;
  logic [SLOT_BITS-1:0] pair23_sum;

  logic                  pair_valid_q;
  logic [1:0]            pair_thread_q;
  logic [GROUP_BITS-1:0] pair_group_q;

  logic [SLOT_BITS-1:0]  sum_q;
  logic                  sum_valid_q;
  logic [1:0]            sum_thread_q;
  logic [GROUP_BITS-1:0] sum_group_q;

  logic [ROW_VALUE_BITS-1:0] acc_q [THREADS];
  logic [31:0]               slot_current [ROWS_PER_CYCLE];
  logic [31:0]               current_q [ROWS_PER_CYCLE];
  logic [31:0]               slot_total [ROWS_PER_CYCLE];

  logic       move_valid_q;
  logic [1:0] move_thread_q;
  logic [2:0] move_reg_q;
  logic [2:0] move_row_q;
  logic       move_rowen_q;

  logic [LANES-1:0]           acc_valid_q;
  logic [2*LANES-1:0]         acc_thread_q;
  logic [3*LANES-1:0]         acc_reg_q;
  logic [3*LANES-1:0]         acc_row_q;
  logic [LANES-1:0]           acc_rowen_q;
  logic [LANE_BITS*LANES-1:0] acc_data_q;

  // Pair sums next to the lane pairs (E8)
  aida_reduce_pair u_pair01 (
    .clk(clk),
    .psum_a(psum_data[0*SLOT_BITS +: SLOT_BITS]),
    .psum_b(psum_data[1*SLOT_BITS +: SLOT_BITS]),
    .pair_sum(pair01_sum)
  );

  aida_reduce_pair u_pair23 (
    .clk(clk),
    .psum_a(psum_data[2*SLOT_BITS +: SLOT_BITS]),
    .psum_b(psum_data[3*SLOT_BITS +: SLOT_BITS]),
    .pair_sum(pair23_sum)
  );

  // Take the row group control from lane 0, since the lanes run in lockstep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid_q <= 1'b0;
    end else begin
      pair_valid_q <= psum_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    pair_thread_q <= psum_thread[1:0];
    pair_group_q <= GROUP_BITS'(psum_row[2:0] / ROWS_PER_CYCLE);
  end

  // Four-lane sum (E9)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid_q <= 1'b0;
    end else begin
      sum_valid_q <= pair_valid_q;
    end
  end

  aida_reduce_pair u_sum (
    .clk(clk),
    .psum_a(pair01_sum),
    .psum_b(pair23_sum),
    .pair_sum(sum_q)
  );

  always_ff @(posedge clk) begin
    sum_thread_q <= pair_thread_q;
    sum_group_q <= pair_group_q;
  end

  // Read each slot's accumulator row beside the four-lane sum (E9).
  // The row read here cannot be stale, because one thread's row group recurs at most every ROW_GROUPS cycles
  // and its previous update lands at the edge before this read.
  always_comb begin
    for (int slot = 0; slot < ROWS_PER_CYCLE; slot++) begin
      slot_current[slot] = '0;
      for (int thread = 0; thread < THREADS; thread++) begin
        for (int group = 0; group < ROW_GROUPS; group++) begin
          if (group * ROWS_PER_CYCLE + slot < ROWS) begin
            if (pair_thread_q == 2'(thread) && pair_group_q == GROUP_BITS'(group)) begin
              slot_current[slot] = acc_q[thread][32*(group*ROWS_PER_CYCLE+slot) +: 32];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < ROWS_PER_CYCLE; slot++) begin
      current_q[slot] <= slot_current[slot];
    end
  end

  for (genvar slot = 0; slot < ROWS_PER_CYCLE; slot++) begin : g_total
    assign slot_total[slot] = current_q[slot] + sum_q[32*slot +: 32];
  end

  // Accumulators (E10), one clock gate per thread
  for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
    logic clear_hit;
    logic update_hit;
    logic gclk;
    logic [ROW_VALUE_BITS-1:0] row_values_q;

    // A clear is applied at the edge that captures the command (A1)
    assign clear_hit = accc_valid & ~accc_op & (accc_thread == 2'(thread));
    assign update_hit = sum_valid_q & (sum_thread_q == 2'(thread));

    aida_clock_gate u_clock_gate (
      .clk(clk),
      .enable(clear_hit | update_hit),
      .test_mode(test_mode),
      .rst_n(rst_n),
      .gclk(gclk)
    );

    always_ff @(posedge gclk) begin
      for (int row = 0; row < ROWS; row++) begin
        if (!rst_n || clear_hit) begin
          row_values_q[32*row +: 32] <= '0;
        end else if (update_hit && sum_group_q == GROUP_BITS'(row / ROWS_PER_CYCLE)) begin
          row_values_q[32*row +: 32] <= slot_total[row % ROWS_PER_CYCLE];
        end
      end
    end

    assign acc_q[thread] = row_values_q;
  end

  assign group_done = sum_valid_q;

  // Capture a row move (A1)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      move_valid_q <= 1'b0;
      move_thread_q <= '0;
      move_reg_q <= '0;
      move_row_q <= '0;
      move_rowen_q <= 1'b0;
    end else begin
      move_valid_q <= accc_valid & accc_op;
      move_thread_q <= accc_thread;
      move_reg_q <= accc_reg;
      move_row_q <= accc_row;
      move_rowen_q <= accc_rowen;
    end
  end

  // Sample the thread's accumulators into every lane's port flops (A2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_valid_q <= '0;
      acc_thread_q <= '0;
      acc_reg_q <= '0;
      acc_row_q <= '0;
      acc_rowen_q <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        acc_valid_q[lane] <= move_valid_q;
        acc_thread_q[2*lane +: 2] <= move_thread_q;
        acc_reg_q[3*lane +: 3] <= move_reg_q;
        acc_row_q[3*lane +: 3] <= move_row_q;
        acc_rowen_q[lane] <= move_rowen_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (move_valid_q) begin
      acc_data_q <= acc_q[move_thread_q];
    end
  end

  assign acc_valid = acc_valid_q;
  assign acc_thread = acc_thread_q;
  assign acc_reg = acc_reg_q;
  assign acc_row = acc_row_q;
  assign acc_rowen = acc_rowen_q;
  assign acc_data = acc_data_q;

  // Lockstep lanes
  for (genvar lane = 1; lane < LANES; lane++) begin : g_lockstep
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      psum_valid[lane] == psum_valid[0]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
      psum_valid[0] |-> psum_thread[2*lane +: 2] == psum_thread[1:0] && psum_row[3*lane +: 3] == psum_row[2:0]);
  end

  // Row group of one thread never in two consecutive cycles, which the early accumulator read relies on
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    pair_valid_q && sum_valid_q |-> pair_thread_q != sum_thread_q || pair_group_q != sum_group_q);

  // Accumulator updated exactly 3 edges after the lanes' psum_valid
  function automatic logic [31:0] row_addend(
    input logic                               valid,
    input logic [1:0]                         thread,
    input logic [2:0]                         base_row,
    input logic [32*ROWS_PER_CYCLE*LANES-1:0] data,
    input int                                 target_thread,
    input int                                 target_row
  );
    logic [31:0] total;
    total = '0;
    for (int slot = 0; slot < ROWS_PER_CYCLE; slot++) begin
      if (valid && int'(thread) == target_thread && int'(base_row) + slot == target_row) begin
        for (int lane = 0; lane < LANES; lane++) begin
          total = total + data[SLOT_BITS*lane + 32*slot +: 32];
        end
      end
    end
    return total;
  endfunction

  for (genvar thread = 0; thread < THREADS; thread++) begin : g_latency
    for (genvar row = 0; row < ROWS; row++) begin : g_row
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)
        && !$past(accc_valid && !accc_op && accc_thread == 2'(thread))
        |-> acc_q[thread][32*row +: 32] == $past(acc_q[thread][32*row +: 32])
            + $past(row_addend(psum_valid[0], psum_thread[1:0], psum_row[2:0], psum_data, thread, row), 3));

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
        $past(accc_valid && !accc_op && accc_thread == 2'(thread)) |-> acc_q[thread][32*row +: 32] == '0);
    end
  end

endmodule
