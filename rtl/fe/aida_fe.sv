// Front-end partition

module aida_fe
  import aida_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [FE_SCAN_CHAINS-1:0] scan_in,
  output logic [FE_SCAN_CHAINS-1:0] scan_out,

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

  input  logic [3:0]   ctl_start,
  input  logic [127:0] ctl_start_pc,
  output logic [3:0]   sts_running,
  output logic [3:0]   sts_halt,
  output logic         sts_idle,

  output logic         accc_valid,
  output logic         accc_op,
  output logic [1:0]   accc_thread,
  output logic [2:0]   accc_reg,
  output logic [2:0]   accc_row,
  output logic         accc_rowen,

  output logic [3:0]   op_valid,
  output logic [15:0]  op_code,
  output logic [3:0]   op_size,
  output logic [7:0]   op_thread,
  output logic [11:0]  op_rd,
  output logic [11:0]  op_rs1,
  output logic [11:0]  op_rs2,
  output logic [11:0]  op_vrow,
  output logic [15:0]  op_shamt,
  output logic [31:0]  op_rowmask,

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

  // Core to memory side
  logic         if_valid;
  logic [12:2]  if_addr;
  logic         if_gnt;
  logic [31:0]  if_data;
  logic         dm_valid;
  logic         dm_write;
  logic [1:0]   dm_size;
  logic [13:0]  dm_addr;
  logic [31:0]  dm_wdata;
  logic         dm_gnt;
  logic [31:0]  dm_rdata;
  logic         sc_valid;
  logic         sc_store;
  logic [1:0]   sc_thread;
  logic [2:0]   sc_reg;
  logic [13:0]  sc_base;
  logic [13:0]  sc_pitch;
  logic [7:0]   sc_rowmask;
  logic         sc_ready;
  logic         ld_done;
  logic [3:0]   sc_busy_thread;

  // The flow stitches the chains after placement
  assign scan_out = '0;

  aida_fe_core u_core (
    .clk_core(clk_core),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .ctl_start(ctl_start),
    .ctl_start_pc(ctl_start_pc),
    .sts_running(sts_running),
    .sts_halt(sts_halt),
    .sts_idle(sts_idle),
    .if_valid(if_valid),
    .if_addr(if_addr),
    .if_gnt(if_gnt),
    .if_data(if_data),
    .dm_valid(dm_valid),
    .dm_write(dm_write),
    .dm_size(dm_size),
    .dm_addr(dm_addr),
    .dm_wdata(dm_wdata),
    .dm_gnt(dm_gnt),
    .dm_rdata(dm_rdata),
    .sc_valid(sc_valid),
    .sc_store(sc_store),
    .sc_thread(sc_thread),
    .sc_reg(sc_reg),
    .sc_base(sc_base),
    .sc_pitch(sc_pitch),
    .sc_rowmask(sc_rowmask),
    .sc_ready(sc_ready),
    .ld_done(ld_done),
    .sc_busy_thread(sc_busy_thread),
    .op_valid(op_valid),
    .op_code(op_code),
    .op_size(op_size),
    .op_thread(op_thread),
    .op_rd(op_rd),
    .op_rs1(op_rs1),
    .op_rs2(op_rs2),
    .op_vrow(op_vrow),
    .op_shamt(op_shamt),
    .op_rowmask(op_rowmask),
    .accc_valid(accc_valid),
    .accc_op(accc_op),
    .accc_thread(accc_thread),
    .accc_reg(accc_reg),
    .accc_row(accc_row),
    .accc_rowen(accc_rowen)
  );

  aida_fe_mem u_mem (
    .clk_core(clk_core),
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
    .if_valid(if_valid),
    .if_addr(if_addr),
    .if_gnt(if_gnt),
    .if_data(if_data),
    .dm_valid(dm_valid),
    .dm_write(dm_write),
    .dm_size(dm_size),
    .dm_addr(dm_addr),
    .dm_wdata(dm_wdata),
    .dm_gnt(dm_gnt),
    .dm_rdata(dm_rdata),
    .sc_valid(sc_valid),
    .sc_store(sc_store),
    .sc_thread(sc_thread),
    .sc_reg(sc_reg),
    .sc_base(sc_base),
    .sc_pitch(sc_pitch),
    .sc_rowmask(sc_rowmask),
    .sc_ready(sc_ready),
    .ld_done(ld_done),
    .st_done(),
    .sc_busy_thread(sc_busy_thread),
    .ld_valid(ld_valid),
    .ld_rowen(ld_rowen),
    .ld_thread(ld_thread),
    .ld_reg(ld_reg),
    .ld_row(ld_row),
    .ld_data(ld_data),
    .st_valid(st_valid),
    .st_row(st_row),
    .st_data(st_data)
  );

endmodule
