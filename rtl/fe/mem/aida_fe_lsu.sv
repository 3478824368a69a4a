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

  logic         start_q;
  logic         busy_q;
  logic         store_q;
  logic [1:0]   thread_q;
  logic [2:0]   reg_q;
  logic [13:0]  base_q;
  logic [13:0]  pitch_q;
  logic [7:0]   rowmask_q;
  logic         load_finish;
  logic         store_finish;
  logic         clock;

  // Take one strided access at a time
  assign sc_ready = !busy_q;
  assign sc_busy_thread = {4{busy_q}} & (4'h1 << thread_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= sc_valid && !busy_q;
      if (sc_valid && !busy_q) begin
        busy_q <= 1'b1;
      end else if (load_finish || store_finish) begin
        busy_q <= 1'b0;
      end
    end
  end

  // Register the command at the boundary, the issue logic before it is long
  always_ff @(posedge clk) begin
    if (!busy_q) begin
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
    .enable(busy_q),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .gclk(clock)
  );

  aida_fe_lsu_load u_load (
    .clk(clk),
    .gclk(clock),
    .rst_n(rst_n),
    .start(start_q && !store_q),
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
    .base(base_q),
    .pitch(pitch_q),
    .st_valid(st_valid),
    .st_row(st_row),
    .st_data(st_data),
    .word_valid(store_valid),
    .word_addr(store_addr),
    .word_data(store_data),
    .word_mask(store_mask),
    .word_gnt(store_gnt),
    .rmw_busy(store_rmw_busy),
    .finish(store_finish),
    .st_done(st_done)
  );

endmodule
