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

  localparam int TAIL = 3;

  logic [WIDTH-1:0] head_q;
  logic             head_valid_q;
  logic [WIDTH-1:0] tail_q [TAIL];
  logic [1:0]       read_q;
  logic [1:0]       write_q;
  logic [1:0]       tail_count_q;
  logic             tail_empty;
  logic             to_head;
  logic             to_tail;
  logic [WIDTH-1:0] tail_head;
  logic             head_load;
  logic [WIDTH-1:0] head_next;

  // Keep the head in its own register, so that the issue unit reads it straight from flops.
  assign head = head_q;
  assign head_valid = head_valid_q;
  assign full = head_valid_q && tail_count_q == 2'(TAIL);
  assign empty = !head_valid_q;
  assign tail_empty = tail_count_q == 2'd0;
  assign to_head = push && (!head_valid_q || (pop && tail_empty));
  assign to_tail = push && !to_head;

  // Read the oldest tail entry
  always_comb begin
    case (read_q)
      2'd1: tail_head = tail_q[1];
      2'd2: tail_head = tail_q[2];
      default: tail_head = tail_q[0];
    endcase
  end

  // Write a pushed entry into the tail whenever a head exists. The pointer moves only if the entry stays there.
  always_ff @(posedge clk_core) begin
    if (push && head_valid_q) begin
      tail_q[write_q] <= push_data;
    end
  end

  // Select the next head from flops, so that a late pop only reaches the enable
  assign head_load = (push && !head_valid_q) || (pop && (push || !tail_empty));
  assign head_next = tail_empty ? push_data : tail_head;

  always_ff @(posedge clk_core) begin
    if (head_load) begin
      head_q <= head_next;
    end
  end

  // Advance pointers and counts
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      read_q <= 2'd0;
      write_q <= 2'd0;
      tail_count_q <= 2'd0;
    end else begin
      head_valid_q <= to_head || (head_valid_q && !(pop && tail_empty));
      if (to_tail) begin
        write_q <= write_q == 2'(TAIL - 1) ? 2'd0 : write_q + 2'd1;
      end
      if (pop && !tail_empty) begin
        read_q <= read_q == 2'(TAIL - 1) ? 2'd0 : read_q + 2'd1;
      end
      tail_count_q <= tail_count_q + 2'(to_tail) - 2'(pop && !tail_empty);
    end
  end

endmodule
