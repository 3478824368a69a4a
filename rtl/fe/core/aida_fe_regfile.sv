// Integer register file

module aida_fe_regfile (
  input  logic        clk_core,
  input  logic [1:0]  read_thread,
  input  logic [4:0]  read_index_a,
  input  logic [4:0]  read_index_b,
  output logic [31:0] read_data_a,
  output logic [31:0] read_data_b,
  input  logic        write_enable,
  input  logic [1:0]  write_thread,
  input  logic [4:0]  write_index,
  input  logic [31:0] write_data
);

  logic [31:0] regs_q [4][1:31];
  logic [31:0] thread_regs [32];

  // Select the thread first, because it comes from a flop and the indices arrive late from the SRAM.
  always_comb begin
    thread_regs[0] = 32'd0;
    for (int i = 1; i < 32; i++) begin
      thread_regs[i] = regs_q[read_thread][i];
    end
  end

  assign read_data_a = thread_regs[read_index_a];
  assign read_data_b = thread_regs[read_index_b];

  // Write at the end of write-back
  always_ff @(posedge clk_core) begin
    if (write_enable && write_index != 5'd0) begin
      regs_q[write_thread][write_index] <= write_data;
    end
  end

endmodule
