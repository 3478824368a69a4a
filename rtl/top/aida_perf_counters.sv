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
        groups_q <= groups_q + 32'd1;
        window_q <= elapsed_q + 32'd1;
      end
      if (seen_q || group_done) begin
        elapsed_q <= elapsed_q + 32'd1;
      end
    end
  end

  assign perf_groups = groups_q;
  assign perf_window = window_q;

endmodule
