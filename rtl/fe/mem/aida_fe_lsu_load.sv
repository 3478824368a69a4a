// Strided load rows

module aida_fe_lsu_load (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

  input  logic         start,
  output logic         taken,
  input  logic [13:0]  base,
  input  logic [13:0]  pitch,
  input  logic [1:0]   thread,
  input  logic [2:0]   destination,
  input  logic [7:0]   rowmask,

  output logic         request_valid,
  output logic [7:0]   request_banks,
  output logic [63:0]  request_addr,
  input  logic         request_gnt,
  input  logic [511:0] bank_data,

  output logic         finish,
  output logic         ld_done,
  output logic [3:0]   ld_valid,
  output logic [3:0]   ld_rowen,
  output logic [7:0]   ld_thread,
  output logic [11:0]  ld_reg,
  output logic [11:0]  ld_row,
  output logic [255:0] ld_data
);

  logic         generate_active_q;
  logic [2:0]   generate_row_q;
  logic [13:0]  generate_addr_q;
  logic [13:0]  generate_pitch_q;
  logic [1:0]   generate_thread_q;
  logic [2:0]   generate_reg_q;
  logic [7:0]   generate_rowmask_q;
  logic         advance;
  logic [7:0]   row_banks;
  logic [63:0]  row_addr;

  logic         request_valid_q;
  logic [7:0]   request_banks_q;
  logic [63:0]  request_addr_q;
  logic [2:0]   request_row_q;
  logic [5:0]   request_offset_q;
  logic [5:0]   request_tag_q;

  logic         read_valid_q;
  logic [2:0]   read_row_q;
  logic [5:0]   read_offset_q;
  logic [5:0]   read_tag_q;
  logic         data_valid_q;
  logic [2:0]   data_row_q;
  logic [5:0]   data_offset_q;
  logic [5:0]   data_tag_q;
  logic         words_valid_q;
  logic [2:0]   words_row_q;
  logic [5:0]   words_tag_q;

  logic         done_q;
  logic [3:0]   ld_valid_q;
  logic [3:0]   ld_rowen_q;
  logic [1:0]   ld_thread_q [4];
  logic [2:0]   ld_reg_q [4];
  logic [2:0]   ld_row_q [4];

  // Walk the rows. The next load takes the generator in the cycle that the current one requests its row 7, so that
  // its rows follow without a gap; each row carries its load's thread, register and row enable.
  assign advance = generate_active_q && (!request_valid_q || request_gnt);
  assign taken = start && (!generate_active_q || (advance && generate_row_q == 3'd7));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      generate_active_q <= 1'b0;
      generate_row_q <= 3'd0;
    end else if (taken) begin
      generate_active_q <= 1'b1;
      generate_row_q <= 3'd0;
    end else if (advance) begin
      generate_active_q <= generate_row_q != 3'd7;
      generate_row_q <= generate_row_q + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (taken) begin
      generate_addr_q <= base;
      generate_pitch_q <= pitch;
      generate_thread_q <= thread;
      generate_reg_q <= destination;
      generate_rowmask_q <= rowmask;
    end else if (advance) begin
      generate_addr_q <= generate_addr_q + generate_pitch_q;
    end
  end

  // Find the four or five words of the row, bank b holds word index mod 8 = b
  always_comb begin
    logic [2:0] first_bank;
    logic [7:0] first_line;
    logic [2:0] words;
    first_bank = generate_addr_q[5:3];
    first_line = generate_addr_q[13:6];
    words = generate_addr_q[2:0] == 3'd0 ? 3'd4 : 3'd5;
    for (int b = 0; b < 8; b++) begin
      logic [2:0] index;
      index = 3'(b) - first_bank;
      row_banks[b] = index < words;
      row_addr[8 * b +: 8] = first_line + 8'(3'(b) < first_bank);
    end
  end

  // Hold the row request until every bank is granted at once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else if (advance) begin
      request_valid_q <= 1'b1;
    end else if (request_gnt) begin
      request_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      request_banks_q <= row_banks;
      request_addr_q <= row_addr;
      request_row_q <= generate_row_q;
      request_offset_q <= generate_addr_q[5:0];
      request_tag_q <= {generate_rowmask_q[generate_row_q], generate_reg_q, generate_thread_q};
    end
  end

  assign request_valid = request_valid_q;
  assign request_banks = request_banks_q;
  assign request_addr = request_addr_q;

  // Follow the row through the macro read and the capture flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
      data_valid_q <= 1'b0;
      words_valid_q <= 1'b0;
    end else begin
      read_valid_q <= request_valid_q && request_gnt;
      data_valid_q <= read_valid_q;
      words_valid_q <= data_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read_row_q <= request_row_q;
    read_offset_q <= request_offset_q;
    read_tag_q <= request_tag_q;
    data_row_q <= read_row_q;
    data_offset_q <= read_offset_q;
    data_tag_q <= read_tag_q;
    words_row_q <= data_row_q;
    words_tag_q <= data_tag_q;
  end

  aida_fe_row_align u_align (
    .clk(gclk),
    .words_enable(data_valid_q),
    .row_enable(words_valid_q),
    .bank_data(bank_data),
    .word_offset(data_offset_q[5:3]),
    .byte_offset(data_offset_q[2:0]),
    .row_data(ld_data)
  );

  assign finish = words_valid_q && words_row_q == 3'd7;

  // One copy of the row port flops per lane
  for (genvar k = 0; k < 4; k++) begin : g_lane
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ld_valid_q[k] <= 1'b0;
        ld_rowen_q[k] <= 1'b0;
        ld_thread_q[k] <= 2'd0;
        ld_reg_q[k] <= 3'd0;
        ld_row_q[k] <= 3'd0;
      end else begin
        ld_valid_q[k] <= words_valid_q;
        if (words_valid_q) begin
          ld_rowen_q[k] <= words_tag_q[5];
          ld_thread_q[k] <= words_tag_q[1:0];
          ld_reg_q[k] <= words_tag_q[4:2];
          ld_row_q[k] <= words_row_q;
        end
      end
    end

    assign ld_valid[k] = ld_valid_q[k];
    assign ld_rowen[k] = ld_rowen_q[k];
    assign ld_thread[2 * k +: 2] = ld_thread_q[k];
    assign ld_reg[3 * k +: 3] = ld_reg_q[k];
    assign ld_row[3 * k +: 3] = ld_row_q[k];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= 1'b0;
    end else begin
      done_q <= finish;
    end
  end

  assign ld_done = done_q;

endmodule
