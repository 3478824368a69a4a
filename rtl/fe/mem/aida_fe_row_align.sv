// Load row rotator, 40 to 32 bytes

module aida_fe_row_align (
  input  logic         clk,
  input  logic         words_enable,
  input  logic         row_enable,
  input  logic [511:0] bank_data,
  input  logic [2:0]   word_offset,
  input  logic [2:0]   byte_offset,
  output logic [255:0] row_data
);

  logic [319:0] words;
  logic [319:0] words_q;
  logic [2:0]   byte_offset_q;
  logic [255:0] row_data_q;

  // Stage 1: bring the row's five words into order
  always_comb begin
    for (int i = 0; i < 5; i++) begin
      logic [2:0] bank;
      bank = word_offset + 3'(i);
      words[64 * i +: 64] = bank_data[64 * bank +: 64];
    end
  end

  always_ff @(posedge clk) begin
    if (words_enable) begin
      words_q <= words;
      byte_offset_q <= byte_offset;
    end
  end

  // Stage 2: drop the leading bytes
  always_ff @(posedge clk) begin
    if (row_enable) begin
      row_data_q <= 256'(words_q >> {byte_offset_q, 3'b000});
    end
  end

  assign row_data = row_data_q;

endmodule
