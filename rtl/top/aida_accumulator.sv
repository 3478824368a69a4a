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
  localparam int LANE_ROWS = LANE_BITS / 32;

  logic [SLOT_BITS-1:0] pair01_sum;
  logic [SLOT_BITS-1:0] pair23_sum;
  logic [SLOT_BITS-1:0] sum_q;

  logic [LANES-1:0]          lane_sum_valid;
  logic [LANE_BITS-1:0]      lane_values [LANES][THREADS];
  logic [ROW_VALUE_BITS-1:0] acc_q [THREADS];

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

  // Four-lane sum (E9)
  aida_reduce_pair u_sum (
    .clk(clk),
    .psum_a(pair01_sum),
    .psum_b(pair23_sum),
    .pair_sum(sum_q)
  );

  // Accumulator rows of each lane's row move, placed above that lane.
  // Each group takes the row group control from its own lane's psum port, since the lanes run in lockstep,
  // so that only the four-lane sums run along the channel.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                  pair_valid_q;
    logic [1:0]            pair_thread_q;
    logic [GROUP_BITS-1:0] pair_group_q;
    logic                  sum_valid_q;
    logic [1:0]            sum_thread_q;
    logic [GROUP_BITS-1:0] sum_group_q;
    logic                  clear;
    logic [31:0]           row_total [LANE_ROWS];

    logic       move_valid_q;
    logic [1:0] move_thread_q;
    logic [2:0] move_reg_q;
    logic [2:0] move_row_q;
    logic       move_rowen_q;

    logic                 acc_valid_q;
    logic [1:0]           acc_thread_q;
    logic [2:0]           acc_reg_q;
    logic [2:0]           acc_row_q;
    logic                 acc_rowen_q;
    logic [LANE_BITS-1:0] acc_data_q;

    // Register the row group control beside the pair sums (E8) and the four-lane sum (E9)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pair_valid_q <= 1'b0;
        sum_valid_q <= 1'b0;
      end else begin
        pair_valid_q <= psum_valid[lane];
        sum_valid_q <= pair_valid_q;
      end
    end

    always_ff @(posedge clk) begin
      pair_thread_q <= psum_thread[2*lane +: 2];
      pair_group_q <= GROUP_BITS'(psum_row[3*lane +: 3] / ROWS_PER_CYCLE);
      sum_thread_q <= pair_thread_q;
      sum_group_q <= pair_group_q;
    end

    assign lane_sum_valid[lane] = sum_valid_q;

    // A clear is applied at the edge that captures the command (A1)
    assign clear = accc_valid & ~accc_op;

    // Read each row of the update's thread beside the four-lane sum (E9) and add the sum of its slot.
    // The row read here cannot be stale, because one thread's row group recurs at most every ROW_GROUPS cycles
    // and its previous update lands at the edge before this read.
    for (genvar index = 0; index < LANE_ROWS; index++) begin : g_row
      localparam int ROW = LANE_ROWS * lane + index;
      localparam int SLOT = ROW % ROWS_PER_CYCLE;

      logic [31:0] current_q;

      always_ff @(posedge clk) begin
        current_q <= lane_values[lane][pair_thread_q][32*index +: 32];
      end

      assign row_total[index] = current_q + sum_q[32*SLOT +: 32];
    end

    // Update the rows (E10), one clock gate per thread
    for (genvar thread = 0; thread < THREADS; thread++) begin : g_thread
      logic                 clear_hit;
      logic                 update_hit;
      logic                 group_hit;
      logic                 gclk;
      logic [LANE_BITS-1:0] row_values_q;

      assign clear_hit = clear & (accc_thread == 2'(thread));
      assign update_hit = sum_valid_q & (sum_thread_q == 2'(thread));

      always_comb begin
        group_hit = 1'b0;
        for (int index = 0; index < LANE_ROWS; index++) begin
          if (sum_group_q == GROUP_BITS'((LANE_ROWS * lane + index) / ROWS_PER_CYCLE)) begin
            group_hit = 1'b1;
          end
        end
      end

      aida_clock_gate u_clock_gate (
        .clk(clk),
        .enable(clear_hit | (update_hit & group_hit)),
        .test_mode(test_mode),
        .rst_n(rst_n),
        .gclk(gclk)
      );

      always_ff @(posedge gclk) begin
        for (int index = 0; index < LANE_ROWS; index++) begin
          if (!rst_n || clear_hit) begin
            row_values_q[32*index +: 32] <= '0;
          end else if (update_hit && sum_group_q == GROUP_BITS'((LANE_ROWS * lane + index) / ROWS_PER_CYCLE)) begin
            row_values_q[32*index +: 32] <= row_total[index];
          end
        end
      end

      assign lane_values[lane][thread] = row_values_q;
    end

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

    // Sample the thread's rows into the lane's port flops (A2)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc_valid_q <= 1'b0;
        acc_thread_q <= '0;
        acc_reg_q <= '0;
        acc_row_q <= '0;
        acc_rowen_q <= 1'b0;
      end else begin
        acc_valid_q <= move_valid_q;
        acc_thread_q <= move_thread_q;
        acc_reg_q <= move_reg_q;
        acc_row_q <= move_row_q;
        acc_rowen_q <= move_rowen_q;
      end
    end

    always_ff @(posedge clk) begin
      if (move_valid_q) begin
        acc_data_q <= lane_values[lane][move_thread_q];
      end
    end

    assign acc_valid[lane] = acc_valid_q;
    assign acc_thread[2*lane +: 2] = acc_thread_q;
    assign acc_reg[3*lane +: 3] = acc_reg_q;
    assign acc_row[3*lane +: 3] = acc_row_q;
    assign acc_rowen[lane] = acc_rowen_q;
    assign acc_data[LANE_BITS*lane +: LANE_BITS] = acc_data_q;

    // Row group of one thread never in two consecutive cycles, which the early row read relies on
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      pair_valid_q && sum_valid_q |-> pair_thread_q != sum_thread_q || pair_group_q != sum_group_q);
  end

  // Count the groups at lane 0, which stands next to the control strip
  assign group_done = lane_sum_valid[0];

  // Gather the rows for the checks below
  always_comb begin
    for (int thread = 0; thread < THREADS; thread++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        acc_q[thread][LANE_BITS*lane +: LANE_BITS] = lane_values[lane][thread];
      end
    end
  end

  // Lockstep lanes
  for (genvar lane = 1; lane < LANES; lane++) begin : g_lockstep
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      psum_valid[lane] == psum_valid[0]);
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      psum_valid[0] |-> psum_thread[2*lane +: 2] == psum_thread[1:0] && psum_row[3*lane +: 3] == psum_row[2:0]);
  end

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
      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
        $past(rst_n, 3) && $past(rst_n, 2) && $past(rst_n, 1)
        && !$past(accc_valid && !accc_op && accc_thread == 2'(thread))
        |-> acc_q[thread][32*row +: 32] == $past(acc_q[thread][32*row +: 32])
            + $past(row_addend(psum_valid[0], psum_thread[1:0], psum_row[2:0], psum_data, thread, row), 3));

      assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
        $past(accc_valid && !accc_op && accc_thread == 2'(thread)) |-> acc_q[thread][32*row +: 32] == '0);
    end
  end

endmodule
