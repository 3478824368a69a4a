// Matrix operation queue

module aida_fe_mqueue #(
  parameter int WIDTH = 64
) (
  input  logic             clk_core,
  input  logic             rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             head_valid,
  output logic             full,
  output logic             empty
);

  localparam int DEPTH = 4;

  logic [WIDTH-1:0] entry_q [DEPTH];
  logic [2:0]       count_q;
  logic [2:0]       count_after_pop;

  assign head = entry_q[0];
  assign head_valid = count_q != 3'd0;
  assign full = count_q == 3'(DEPTH);
  assign empty = count_q == 3'd0;
  assign count_after_pop = pop ? count_q - 3'd1 : count_q;

  // Keep the head in entry 0 so the issue unit reads it straight from flops
  always_ff @(posedge clk_core) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (push && 3'(i) == count_after_pop) begin
        entry_q[i] <= push_data;
      end else if (pop && i < DEPTH - 1) begin
        entry_q[i] <= entry_q[i + 1];
      end
    end
  end

  // Count entries
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_after_pop + 3'(push);
    end
  end

endmodule
