// Dot-product performance counters

module aida_perf_counters (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        group_done,
  output logic [31:0] perf_groups,
  output logic [31:0] perf_window
);

  logic        seen_q;
  logic [31:0] groups_q;
  logic [31:0] elapsed_q;
  logic [31:0] window_q;
  logic [31:0] groups_next;
  logic [31:0] elapsed_next;

  // Increment the upper half beside the lower one, since a whole 32-bit chain misses the clock
  function automatic logic [31:0] increment(input logic [31:0] value);
    logic [15:0] high;
    high = (&value[15:0]) ? value[31:16] + 16'd1 : value[31:16];
    return {high, value[15:0] + 16'd1};
  endfunction

  assign groups_next = increment(groups_q);
  assign elapsed_next = increment(elapsed_q);

  // Count groups and the span from the first to the latest one
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      seen_q <= 1'b0;
      groups_q <= '0;
      elapsed_q <= '0;
      window_q <= '0;
    end else begin
      if (group_done) begin
        seen_q <= 1'b1;
        groups_q <= groups_next;
        window_q <= elapsed_next;
      end
      if (seen_q || group_done) begin
        elapsed_q <= elapsed_next;
      end
    end
  end

  assign perf_groups = groups_q;
  assign perf_window = window_q;

endmodule
