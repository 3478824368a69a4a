// Strided load/store unit

module aida_fe_lsu (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         sc_valid,
  input  logic         sc_store,
  input  logic [1:0]   sc_thread,
  input  logic [2:0]   sc_reg,
  input  logic [13:0]  sc_base,
  input  logic [13:0]  sc_pitch,
  input  logic [7:0]   sc_rowmask,
  output logic         sc_ready,
  output logic         ld_done,
  output logic         st_done,
  output logic [3:0]   sc_busy_thread,

  output logic [3:0]   ld_valid,
  output logic [3:0]   ld_rowen,
  output logic [7:0]   ld_thread,
  output logic [11:0]  ld_reg,
  output logic [11:0]  ld_row,
  output logic [255:0] ld_data,
  input  logic [3:0]   st_valid,
  input  logic [11:0]  st_row,
  input  logic [255:0] st_data,

  output logic         load_valid,
  output logic [7:0]   load_banks,
  output logic [63:0]  load_addr,
  input  logic         load_gnt,
  output logic [7:0]   store_valid,
  output logic [63:0]  store_addr,
  output logic [511:0] store_data,
  output logic [63:0]  store_mask,
  input  logic [7:0]   store_gnt,
  input  logic         store_rmw_busy,
  input  logic [511:0] bank_data
);

  logic         ready_q;
  logic         start_q;
  logic         store_q;
  logic [1:0]   thread_q;
  logic [2:0]   reg_q;
  logic [13:0]  base_q;
  logic [13:0]  pitch_q;
  logic [7:0]   rowmask_q;
  logic [1:0]   load_count_q;
  logic [1:0]   load_count_next;
  logic         load_wait_q;
  logic         load_start;
  logic         load_taken;
  logic         load_finish;
  logic         load_handshake;
  logic [1:0]   tag_q;
  logic [3:0]   store_busy_q;
  logic [1:0]   store_thread_q [4];
  logic [3:0]   store_done;
  logic         store_waiting;
  logic         clock;

  // Take a store once the older store's rows are in hand, and a load while at most one other is in flight: the next
  // load waits in the command flops and takes the row walk as the current one requests its last row. The issue unit
  // sends no store while a load is in flight.
  // Ready is a flop that drops for the two cycles after a handshake, which keeps the issue unit's late select short.
  assign sc_ready = ready_q;
  assign load_handshake = sc_valid && sc_ready && !sc_store;
  assign load_count_next = load_count_q + 2'(load_handshake) - 2'(load_finish);

  // The issue unit keeps the threads of its loads in flight; these are the stores'
  always_comb begin
    sc_busy_thread = {4{start_q && store_q}} & (4'h1 << thread_q);
    for (int n = 0; n < 4; n++) begin
      sc_busy_thread = sc_busy_thread | ({4{store_busy_q[n]}} & (4'h1 << store_thread_q[n]));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      start_q <= 1'b0;
      load_count_q <= 2'd0;
      load_wait_q <= 1'b0;
      tag_q <= 2'd0;
      store_busy_q <= 4'h0;
    end else begin
      ready_q <= load_count_next < 2'd2 && !(load_wait_q && !load_taken) && !store_waiting && !store_busy_q[tag_q]
                 && !start_q && !(sc_valid && sc_ready);
      start_q <= sc_valid && sc_ready;
      load_count_q <= load_count_next;
      if (load_handshake) begin
        load_wait_q <= 1'b1;
      end else if (load_taken) begin
        load_wait_q <= 1'b0;
      end
      if (start_q && store_q) begin
        tag_q <= tag_q + 2'd1;
      end
      for (int n = 0; n < 4; n++) begin
        if (start_q && store_q && tag_q == 2'(n)) begin
          store_busy_q[n] <= 1'b1;
        end else if (store_done[n]) begin
          store_busy_q[n] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start_q && store_q) begin
      store_thread_q[tag_q] <= thread_q;
    end
  end

  // Hold a load until every earlier store has written its rows
  assign load_start = load_wait_q && store_busy_q == 4'h0;

  // The command flops hold a waiting load until the row walk takes it, and no store arrives beside a load
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    !(sc_ready && load_wait_q));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    !(sc_valid && sc_ready && sc_store && (load_count_q != 2'd0 || load_wait_q)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    load_count_q != 2'd3 && !(load_wait_q && load_count_q == 2'd0));

  // Register the command at the boundary, the issue logic before it is long
  always_ff @(posedge clk) begin
    if (sc_ready) begin
      store_q <= sc_store;
      thread_q <= sc_thread;
      reg_q <= sc_reg;
      base_q <= sc_base;
      pitch_q <= sc_pitch;
      rowmask_q <= sc_rowmask;
    end
  end

  // Gate the datapath while no access is in flight
  aida_clock_gate u_gate (
    .clk(clk),
    .enable(load_count_q != 2'd0 || start_q || store_busy_q != 4'h0),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .gclk(clock)
  );

  aida_fe_lsu_load u_load (
    .clk(clk),
    .gclk(clock),
    .rst_n(rst_n),
    .start(load_start),
    .taken(load_taken),
    .base(base_q),
    .pitch(pitch_q),
    .thread(thread_q),
    .destination(reg_q),
    .rowmask(rowmask_q),
    .request_valid(load_valid),
    .request_banks(load_banks),
    .request_addr(load_addr),
    .request_gnt(load_gnt),
    .bank_data(bank_data),
    .finish(load_finish),
    .ld_done(ld_done),
    .ld_valid(ld_valid),
    .ld_rowen(ld_rowen),
    .ld_thread(ld_thread),
    .ld_reg(ld_reg),
    .ld_row(ld_row),
    .ld_data(ld_data)
  );

  aida_fe_lsu_store u_store (
    .clk(clk),
    .gclk(clock),
    .rst_n(rst_n),
    .start(start_q && store_q),
    .tag(tag_q),
    .base(base_q),
    .pitch(pitch_q),
    .waiting(store_waiting),
    .st_valid(st_valid),
    .st_row(st_row),
    .st_data(st_data),
    .word_valid(store_valid),
    .word_addr(store_addr),
    .word_data(store_data),
    .word_mask(store_mask),
    .word_gnt(store_gnt),
    .done(store_done)
  );

  // Pulse st_done as each store completes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      st_done <= 1'b0;
    end else begin
      st_done <= (store_done & store_busy_q) != 4'h0;
    end
  end

endmodule
