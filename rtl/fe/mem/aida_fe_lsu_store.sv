// Strided store rows

module aida_fe_lsu_store (
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

  input  logic         start,
  input  logic [1:0]   tag,
  input  logic [13:0]  base,
  input  logic [13:0]  pitch,
  output logic         waiting,

  input  logic [3:0]   st_valid,
  input  logic [11:0]  st_row,
  input  logic [255:0] st_data,

  output logic [7:0]   word_valid,
  output logic [63:0]  word_addr,
  output logic [511:0] word_data,
  output logic [63:0]  word_mask,
  input  logic [7:0]   word_gnt,

  output logic [3:0]   done
);

  logic [3:0]   st_valid_q;
  logic [2:0]   st_row_q [4];
  logic [255:0] st_data_q;
  logic [255:0] buffer_q [8];
  logic [255:0] spare_q [8];
  logic [7:0]   arrived_q [4];
  logic [7:0]   spare_full_q [4];
  logic [7:0]   to_spare [4];
  logic [7:0]   to_buffer [4];
  logic [7:0]   refill [4];

  logic         pending_q;
  logic [1:0]   pending_tag_q;
  logic [13:0]  pending_base_q;
  logic [13:0]  pending_pitch_q;
  logic         load_input;
  logic         load_pending;
  logic         last_row;

  logic [3:0]   take_row_q;
  logic [1:0]   take_tag_q;
  logic [13:0]  take_pitch_q;
  logic         contiguous_q;
  logic [13:0]  row_addr_q;
  logic [5:0]   row_low_q;
  logic         row_ready;
  logic         take;
  logic [255:0] row_data;

  logic         spread_valid_q;
  logic [1:0]   spread_tag_q;
  logic [2:0]   spread_row_q;
  logic [7:0]   spread_line_q;
  logic [7:0]   spread_line_next_q;
  logic [319:0] spread_data_q;
  logic [39:0]  spread_mask_q;
  logic [7:0]   spread_need_q;
  logic [4:0]   spread_select_q [8];
  logic [7:0]   spread_below_q;
  logic         spread_hold_q;
  logic         take_hold;
  logic [7:0]   take_need;
  logic [4:0]   take_select [8];
  logic [7:0]   take_below;

  logic         carry_valid_q;
  logic [63:0]  carry_data_q;
  logic [7:0]   carry_mask_q;
  logic         push;
  logic [7:0]   need;
  logic [7:0]   new_addr [8];
  logic [63:0]  new_data [8];
  logic [7:0]   new_mask [8];

  logic [7:0]   entry_valid_q [3];
  logic [7:0]   entry_addr_q [3][8];
  logic [63:0]  entry_data_q [3][8];
  logic [7:0]   entry_mask_q [3][8];
  logic [1:0]   entry_tag_q [3][8];

  logic [3:0]   drained;
  logic [3:0]   drained_q;

  // Register the lane inputs
  always_ff @(posedge clk) begin
    st_valid_q <= st_valid;
    for (int k = 0; k < 4; k++) begin
      st_row_q[k] <= st_row[3 * k +: 3];
    end
  end

  always_ff @(posedge gclk) begin
    st_data_q <= st_data;
  end

  // Steer each arriving row slice to the row buffer, or to the spare buffer while the older store still holds that slot
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 8; r++) begin
        logic arrive;
        arrive = st_valid_q[k] && st_row_q[k] == 3'(r);
        to_spare[k][r] = arrive && arrived_q[k][r];
        to_buffer[k][r] = arrive && !arrived_q[k][r];
        refill[k][r] = !arrived_q[k][r] && spare_full_q[k][r];
      end
    end
  end

  always_ff @(posedge gclk) begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (to_spare[k][r]) begin
          spare_q[r][64 * k +: 64] <= st_data_q[64 * k +: 64];
        end
        if (refill[k][r]) begin
          buffer_q[r][64 * k +: 64] <= spare_q[r][64 * k +: 64];
        end else if (to_buffer[k][r]) begin
          buffer_q[r][64 * k +: 64] <= st_data_q[64 * k +: 64];
        end
      end
    end
  end

  // Track which slots hold a row
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      for (int r = 0; r < 8; r++) begin
        if (!rst_n) begin
          arrived_q[k][r] <= 1'b0;
          spare_full_q[k][r] <= 1'b0;
        end else begin
          if (take && take_row_q[2:0] == 3'(r)) begin
            arrived_q[k][r] <= 1'b0;
          end else if (refill[k][r] || to_buffer[k][r]) begin
            arrived_q[k][r] <= 1'b1;
          end
          if (to_spare[k][r]) begin
            spare_full_q[k][r] <= 1'b1;
          end else if (refill[k][r]) begin
            spare_full_q[k][r] <= 1'b0;
          end
        end
      end
    end
  end

  // Take the rows in order once every lane has delivered
  always_comb begin
    row_ready = !take_row_q[3];
    for (int k = 0; k < 4; k++) begin
      row_ready = row_ready && arrived_q[k][take_row_q[2:0]];
    end
  end

  assign take = row_ready && (!spread_valid_q || push);
  assign row_data = buffer_q[take_row_q[2:0]];

  // Hold a store that starts while the older one still takes rows, and switch to it right after the older row 7
  assign last_row = take_row_q[2:0] == 3'd7;
  assign load_input = start && take_row_q[3];
  assign load_pending = pending_q && take_row_q[3];
  assign waiting = pending_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      take_row_q <= 4'd8;
      spread_valid_q <= 1'b0;
    end else begin
      if (start && !take_row_q[3]) begin
        pending_q <= 1'b1;
      end else if (load_pending || (take && last_row)) begin
        pending_q <= 1'b0;
      end
      if (load_input || load_pending) begin
        take_row_q <= 4'd0;
      end else if (take) begin
        take_row_q <= pending_q && last_row ? 4'd0 : take_row_q + 4'd1;
      end
      if (take) begin
        spread_valid_q <= 1'b1;
      end else if (push) begin
        spread_valid_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && !take_row_q[3]) begin
      pending_tag_q <= tag;
      pending_base_q <= base;
      pending_pitch_q <= pitch;
    end
  end

  // The byte shifter and the bank decode read a copy of the low address bits, which keeps their fan-out off the adder
  always_ff @(posedge clk) begin
    if (load_input) begin
      take_tag_q <= tag;
      take_pitch_q <= pitch;
      contiguous_q <= pitch == 14'd32;
      row_addr_q <= base;
      row_low_q <= base[5:0];
    end else if (load_pending || (take && pending_q && last_row)) begin
      take_tag_q <= pending_tag_q;
      take_pitch_q <= pending_pitch_q;
      contiguous_q <= pending_pitch_q == 14'd32;
      row_addr_q <= pending_base_q;
      row_low_q <= pending_base_q[5:0];
    end else if (take) begin
      row_addr_q <= row_addr_q + take_pitch_q;
      row_low_q <= row_low_q + take_pitch_q[5:0];
    end
  end

  // Decide each bank's word of the row a stage early, so that the push decision starts at flops.
  // Words 0 to 3 of a row always hold bytes, and word 4 only at a nonzero byte offset.
  assign take_hold = contiguous_q && take_row_q[2:0] != 3'd7 && row_low_q[2:0] != 3'd0;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [2:0] index;
      index = 3'(b) - row_low_q[5:3];
      for (int i = 0; i < 5; i++) begin
        take_select[b][i] = index == 3'(i);
      end
      take_need[b] = index < 3'd4 || (index == 3'd4 && row_low_q[2:0] != 3'd0 && !take_hold);
      take_below[b] = 3'(b) < row_low_q[5:3];
    end
  end

  // Stage 1: place the row at its byte offset within five words
  always_ff @(posedge gclk) begin
    if (take) begin
      spread_tag_q <= take_tag_q;
      spread_row_q <= take_row_q[2:0];
      spread_line_q <= row_addr_q[13:6];
      spread_line_next_q <= row_addr_q[13:6] + 8'd1;
      spread_data_q <= {64'h0, row_data} << {row_low_q[2:0], 3'b000};
      spread_mask_q <= {8'h00, 32'hFFFF_FFFF} << row_low_q[2:0];
      spread_need_q <= take_need;
      spread_select_q <= take_select;
      spread_below_q <= take_below;
      spread_hold_q <= take_hold;
    end
  end

  // Stage 2: hand each word to its bank queue

  // A contiguous store keeps its partial last word back and merges it with the next row's first word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [63:0] data;
      logic [7:0] mask;
      data = 64'h0;
      mask = 8'h00;
      for (int i = 0; i < 5; i++) begin
        data = data | (spread_data_q[64 * i +: 64] & {64{spread_select_q[b][i]}});
        mask = mask | (spread_mask_q[8 * i +: 8] & {8{spread_select_q[b][i]}});
      end
      if (spread_select_q[b][0] && carry_valid_q) begin
        data = data | carry_data_q;
        mask = mask | carry_mask_q;
      end
      need[b] = spread_need_q[b];
      new_addr[b] = spread_below_q[b] ? spread_line_next_q : spread_line_q;
      new_data[b] = data;
      new_mask[b] = mask;
    end
  end

  // A row enters when each bank that it needs has a free entry at the start of the cycle, so the decision starts at
  // flops. The third entry covers the cycle in which a granted head frees its place, which lets a bank that is busy
  // with a read-modify-write fill up behind it while the other banks keep taking rows.
  assign push = spread_valid_q && (need & entry_valid_q[2]) == 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_valid_q <= 1'b0;
    end else if (push) begin
      carry_valid_q <= spread_hold_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (push && spread_hold_q) begin
      carry_data_q <= spread_data_q[256 +: 64];
      carry_mask_q <= spread_mask_q[32 +: 8];
    end
  end

  // Three-entry queue per bank keeps each bank's words in row order. Entry 0 is the head, and a grant moves the
  // entries down by one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 3; e++) begin
        entry_valid_q[e] <= 8'h00;
      end
    end else begin
      for (int b = 0; b < 8; b++) begin
        logic enter;
        enter = push && need[b];
        if (word_gnt[b]) begin
          entry_valid_q[0][b] <= entry_valid_q[1][b] || enter;
          entry_valid_q[1][b] <= entry_valid_q[2][b] || (entry_valid_q[1][b] && enter);
          entry_valid_q[2][b] <= 1'b0;
        end else begin
          entry_valid_q[0][b] <= entry_valid_q[0][b] || enter;
          entry_valid_q[1][b] <= entry_valid_q[1][b] || (entry_valid_q[0][b] && enter);
          entry_valid_q[2][b] <= entry_valid_q[2][b] || (entry_valid_q[1][b] && enter);
        end
      end
    end
  end

  // Each entry loads from the one above on a grant, or the new word where it is the first free entry
  always_ff @(posedge gclk) begin
    for (int b = 0; b < 8; b++) begin
      logic enter;
      enter = push && need[b];
      for (int e = 0; e < 3; e++) begin
        logic from_above;
        logic from_new;
        if (e < 2) begin
          from_above = word_gnt[b] && entry_valid_q[e + 1][b];
        end else begin
          from_above = 1'b0;
        end
        if (e == 0) begin
          from_new = enter && (word_gnt[b] ? !entry_valid_q[1][b] : !entry_valid_q[0][b]);
        end else if (e == 1) begin
          from_new = enter && (word_gnt[b] ? entry_valid_q[1][b] && !entry_valid_q[2][b]
                                           : entry_valid_q[0][b] && !entry_valid_q[1][b]);
        end else begin
          from_new = enter && !word_gnt[b] && entry_valid_q[1][b] && !entry_valid_q[2][b];
        end
        if (from_above) begin
          entry_addr_q[e][b] <= entry_addr_q[(e + 1) % 3][b];
          entry_data_q[e][b] <= entry_data_q[(e + 1) % 3][b];
          entry_mask_q[e][b] <= entry_mask_q[(e + 1) % 3][b];
        end else if (from_new) begin
          entry_addr_q[e][b] <= new_addr[b];
          entry_data_q[e][b] <= new_data[b];
          entry_mask_q[e][b] <= new_mask[b];
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      word_addr[8 * b +: 8] = entry_addr_q[0][b];
      word_data[64 * b +: 64] = entry_data_q[0][b];
      word_mask[8 * b +: 8] = entry_mask_q[0][b];
    end
  end

  assign word_valid = entry_valid_q[0];

  // Tag each queue entry with its store
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      logic enter;
      enter = push && need[b];
      for (int e = 0; e < 3; e++) begin
        logic from_above;
        logic from_new;
        if (e < 2) begin
          from_above = word_gnt[b] && entry_valid_q[e + 1][b];
        end else begin
          from_above = 1'b0;
        end
        if (e == 0) begin
          from_new = enter && (word_gnt[b] ? !entry_valid_q[1][b] : !entry_valid_q[0][b]);
        end else if (e == 1) begin
          from_new = enter && (word_gnt[b] ? entry_valid_q[1][b] && !entry_valid_q[2][b]
                                           : entry_valid_q[0][b] && !entry_valid_q[1][b]);
        end else begin
          from_new = enter && !word_gnt[b] && entry_valid_q[1][b] && !entry_valid_q[2][b];
        end
        if (from_above) begin
          entry_tag_q[e][b] <= entry_tag_q[(e + 1) % 3][b];
        end else if (from_new) begin
          entry_tag_q[e][b] <= spread_tag_q;
        end
      end
    end
  end

  // A store is done one cycle after its last word left the queues, which covers the write of a read-modify-write
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      logic rows;
      logic queued;
      rows = (!take_row_q[3] && take_tag_q == 2'(n)) || (pending_q && pending_tag_q == 2'(n));
      queued = 1'b0;
      for (int b = 0; b < 8; b++) begin
        for (int e = 0; e < 3; e++) begin
          queued = queued || (entry_valid_q[e][b] && entry_tag_q[e][b] == 2'(n));
        end
      end
      drained[n] = !rows && !(spread_valid_q && spread_tag_q == 2'(n)) && !queued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drained_q <= 4'hF;
    end else begin
      drained_q <= drained;
    end
  end

  assign done = drained & drained_q;

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    !take_row_q[3] |-> row_low_q == row_addr_q[5:0]);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    !(start && pending_q));
  for (genvar k = 0; k < 4; k++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      (to_spare[k] & spare_full_q[k]) == 8'h00 && (to_buffer[k] & spare_full_q[k]) == 8'h00);
  end
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    (word_gnt & ~entry_valid_q[0]) == 8'h00);
  // The queues fill from the head: an entry holds a word only where the one below it does
  for (genvar b = 0; b < 8; b++) begin : g_queue_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      (!entry_valid_q[1][b] || entry_valid_q[0][b]) && (!entry_valid_q[2][b] || entry_valid_q[1][b]));
  end

endmodule
