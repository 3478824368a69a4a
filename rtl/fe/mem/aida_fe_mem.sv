// Front-end memories

module aida_fe_mem (
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_wstrb,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  input  logic         if_valid,
  input  logic [12:2]  if_addr,
  output logic         if_gnt,
  output logic [31:0]  if_data,

  input  logic         dm_valid,
  input  logic         dm_write,
  input  logic [1:0]   dm_size,
  input  logic [13:0]  dm_addr,
  input  logic [31:0]  dm_wdata,
  output logic         dm_gnt,
  output logic [31:0]  dm_rdata,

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
  input  logic [255:0] st_data
);

  logic         mem_valid;
  logic         mem_write;
  logic         mem_imem;
  logic [13:4]  mem_addr;
  logic [127:0] mem_wdata;
  logic [15:0]  mem_strobe;
  logic [1:0]   mem_any;
  logic [1:0]   mem_full;
  logic         imem_gnt;
  logic         spad_gnt;
  logic [127:0] imem_rdata;
  logic [127:0] spad_rdata;

  logic         load_valid;
  logic [7:0]   load_banks;
  logic [63:0]  load_addr;
  logic         load_gnt;
  logic [7:0]   store_valid;
  logic [63:0]  store_addr;
  logic [511:0] store_data;
  logic [63:0]  store_mask;
  logic [7:0]   store_gnt;
  logic         store_rmw_busy;
  logic [511:0] bank_data;

  aida_fe_axi u_axi (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .axi_awid(axi_awid),
    .axi_awaddr(axi_awaddr),
    .axi_awlen(axi_awlen),
    .axi_awsize(axi_awsize),
    .axi_awburst(axi_awburst),
    .axi_awvalid(axi_awvalid),
    .axi_awready(axi_awready),
    .axi_wdata(axi_wdata),
    .axi_wstrb(axi_wstrb),
    .axi_wlast(axi_wlast),
    .axi_wvalid(axi_wvalid),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(axi_bready),
    .axi_arid(axi_arid),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .mem_valid(mem_valid),
    .mem_write(mem_write),
    .mem_imem(mem_imem),
    .mem_addr(mem_addr),
    .mem_wdata(mem_wdata),
    .mem_strobe(mem_strobe),
    .mem_any(mem_any),
    .mem_full(mem_full),
    .mem_gnt(mem_imem ? imem_gnt : spad_gnt),
    .imem_rdata(imem_rdata),
    .spad_rdata(spad_rdata)
  );

  aida_fe_imem u_imem (
    .clk(clk_core),
    .rst_n(rst_n),
    .if_valid(if_valid),
    .if_addr(if_addr),
    .if_gnt(if_gnt),
    .if_data(if_data),
    .axi_valid(mem_valid && mem_imem),
    .axi_write(mem_write),
    .axi_addr(mem_addr[12:4]),
    .axi_wdata(mem_wdata),
    .axi_strobe(mem_strobe),
    .axi_half_any(mem_any),
    .axi_half_full(mem_full),
    .axi_gnt(imem_gnt),
    .axi_rdata(imem_rdata)
  );

  aida_fe_spad u_spad (
    .clk(clk_core),
    .rst_n(rst_n),
    .dm_valid(dm_valid),
    .dm_write(dm_write),
    .dm_size(dm_size),
    .dm_addr(dm_addr),
    .dm_wdata(dm_wdata),
    .dm_gnt(dm_gnt),
    .dm_rdata(dm_rdata),
    .load_valid(load_valid),
    .load_banks(load_banks),
    .load_addr(load_addr),
    .load_gnt(load_gnt),
    .store_valid(store_valid),
    .store_addr(store_addr),
    .store_data(store_data),
    .store_mask(store_mask),
    .store_gnt(store_gnt),
    .store_rmw_busy(store_rmw_busy),
    .bank_data(bank_data),
    .axi_valid(mem_valid && !mem_imem),
    .axi_write(mem_write),
    .axi_addr(mem_addr),
    .axi_wdata(mem_wdata),
    .axi_strobe(mem_strobe),
    .axi_half_any(mem_any),
    .axi_half_full(mem_full),
    .axi_gnt(spad_gnt),
    .axi_rdata(spad_rdata)
  );

  aida_fe_lsu u_lsu (
    .clk(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sc_valid(sc_valid),
    .sc_store(sc_store),
    .sc_thread(sc_thread),
    .sc_reg(sc_reg),
    .sc_base(sc_base),
    .sc_pitch(sc_pitch),
    .sc_rowmask(sc_rowmask),
    .sc_ready(sc_ready),
    .ld_done(ld_done),
    .st_done(st_done),
    .sc_busy_thread(sc_busy_thread),
    .ld_valid(ld_valid),
    .ld_rowen(ld_rowen),
    .ld_thread(ld_thread),
    .ld_reg(ld_reg),
    .ld_row(ld_row),
    .ld_data(ld_data),
    .st_valid(st_valid),
    .st_row(st_row),
    .st_data(st_data),
    .load_valid(load_valid),
    .load_banks(load_banks),
    .load_addr(load_addr),
    .load_gnt(load_gnt),
    .store_valid(store_valid),
    .store_addr(store_addr),
    .store_data(store_data),
    .store_mask(store_mask),
    .store_gnt(store_gnt),
    .store_rmw_busy(store_rmw_busy),
    .bank_data(bank_data)
  );

endmodule
