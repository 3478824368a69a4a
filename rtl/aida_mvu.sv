// Aida-MVU top level

module aida_mvu
  import aida_pkg::*;
(
  // Clocks and resets
  input  logic clk_core,
  input  logic clk_fab,
  input  logic clk_pass,
  input  logic core_rst_n,
  input  logic fab_rst_n,
  input  logic pass_rst_n,

  // Scan
  input  logic                       scan_en,
  input  logic                       test_mode,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out,

  // AXI4 slave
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

  // Interrupt
  output logic irq,

  // AHB-Lite slave
  input  logic        ahb_hsel,
  input  logic [31:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Pass-through
  input  logic [575:0] pass_in,
  output logic [575:0] pass_out
);

  localparam int PSUM_BITS = 32 * ROWS_PER_CYCLE;

  // Synchronized resets
  logic core_rst_sync_n;
  logic core_rst_fab_n;
  logic fab_rst_sync_n;
  logic pass_rst_sync_n;

  // Thread control
  logic [3:0]   ctl_start;
  logic [127:0] ctl_start_pc;
  logic [3:0]   sts_running;
  logic [3:0]   sts_halt;
  logic         sts_idle;

  // Accumulator commands
  logic       accc_valid;
  logic       accc_op;
  logic [1:0] accc_thread;
  logic [2:0] accc_reg;
  logic [2:0] accc_row;
  logic       accc_rowen;

  // Lane operation, load and store ports
  logic [3:0]   op_valid;
  logic [15:0]  op_code;
  logic [3:0]   op_size;
  logic [7:0]   op_thread;
  logic [11:0]  op_rd;
  logic [11:0]  op_rs1;
  logic [11:0]  op_rs2;
  logic [11:0]  op_vrow;
  logic [15:0]  op_shamt;
  logic [31:0]  op_rowmask;
  logic [3:0]   ld_valid;
  logic [3:0]   ld_rowen;
  logic [7:0]   ld_thread;
  logic [11:0]  ld_reg;
  logic [11:0]  ld_row;
  logic [255:0] ld_data;
  logic [3:0]   st_valid;
  logic [11:0]  st_row;
  logic [255:0] st_data;

  // Accumulator rows to the lanes
  logic [3:0]   acc_valid;
  logic [7:0]   acc_thread;
  logic [11:0]  acc_reg;
  logic [11:0]  acc_row;
  logic [3:0]   acc_rowen;
  logic [255:0] acc_data;

  // Lane partial sums
  logic [3:0]             psum_valid;
  logic [7:0]             psum_thread;
  logic [11:0]            psum_row;
  logic [4*PSUM_BITS-1:0] psum_data;

  // Crossing between the AHB-Lite slave and the CSR block
  logic        csr_req;
  logic [5:0]  csr_addr;
  logic        csr_write;
  logic [31:0] csr_wdata;
  logic        csr_ack;
  logic [31:0] csr_rdata;
  logic        csr_ready;

  logic        perf_clear;
  logic        group_done;
  logic [31:0] perf_groups;
  logic [31:0] perf_window;

  // Reset synchronizers, one per domain and one for the core reset in clk_fab
  aida_reset_sync u_core_reset_sync (
    .clk(clk_core),
    .async_rst_n(core_rst_n),
    .rst_n(core_rst_sync_n)
  );

  aida_reset_sync u_core_reset_fab_sync (
    .clk(clk_fab),
    .async_rst_n(core_rst_n),
    .rst_n(core_rst_fab_n)
  );

  aida_reset_sync u_fab_reset_sync (
    .clk(clk_fab),
    .async_rst_n(fab_rst_n),
    .rst_n(fab_rst_sync_n)
  );

  aida_reset_sync u_pass_reset_sync (
    .clk(clk_pass),
    .async_rst_n(pass_rst_n),
    .rst_n(pass_rst_sync_n)
  );

  // Front end
  aida_fe u_fe (
    .clk_core(clk_core),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[47:32]),
    .scan_out(scan_out[47:32]),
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
    .ctl_start(ctl_start),
    .ctl_start_pc(ctl_start_pc),
    .sts_running(sts_running),
    .sts_halt(sts_halt),
    .sts_idle(sts_idle),
    .accc_valid(accc_valid),
    .accc_op(accc_op),
    .accc_thread(accc_thread),
    .accc_reg(accc_reg),
    .accc_row(accc_row),
    .accc_rowen(accc_rowen),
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

  // Lanes
  aida_lane u_lane0 (
    .clk_core(clk_core),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .op_valid(op_valid[0]),
    .op_code(op_code[3:0]),
    .op_size(op_size[0]),
    .op_thread(op_thread[1:0]),
    .op_rd(op_rd[2:0]),
    .op_rs1(op_rs1[2:0]),
    .op_rs2(op_rs2[2:0]),
    .op_vrow(op_vrow[2:0]),
    .op_shamt(op_shamt[3:0]),
    .op_rowmask(op_rowmask[7:0]),
    .ld_valid(ld_valid[0]),
    .ld_thread(ld_thread[1:0]),
    .ld_reg(ld_reg[2:0]),
    .ld_row(ld_row[2:0]),
    .ld_rowen(ld_rowen[0]),
    .ld_data(ld_data[63:0]),
    .st_valid(st_valid[0]),
    .st_row(st_row[2:0]),
    .st_data(st_data[63:0]),
    .acc_valid(acc_valid[0]),
    .acc_thread(acc_thread[1:0]),
    .acc_reg(acc_reg[2:0]),
    .acc_row(acc_row[2:0]),
    .acc_rowen(acc_rowen[0]),
    .acc_data(acc_data[63:0]),
    .psum_valid(psum_valid[0]),
    .psum_thread(psum_thread[1:0]),
    .psum_row(psum_row[2:0]),
    .psum_data(psum_data[0*PSUM_BITS +: PSUM_BITS])
  );

  aida_lane u_lane1 (
    .clk_core(clk_core),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .op_valid(op_valid[1]),
    .op_code(op_code[7:4]),
    .op_size(op_size[1]),
    .op_thread(op_thread[3:2]),
    .op_rd(op_rd[5:3]),
    .op_rs1(op_rs1[5:3]),
    .op_rs2(op_rs2[5:3]),
    .op_vrow(op_vrow[5:3]),
    .op_shamt(op_shamt[7:4]),
    .op_rowmask(op_rowmask[15:8]),
    .ld_valid(ld_valid[1]),
    .ld_thread(ld_thread[3:2]),
    .ld_reg(ld_reg[5:3]),
    .ld_row(ld_row[5:3]),
    .ld_rowen(ld_rowen[1]),
    .ld_data(ld_data[127:64]),
    .st_valid(st_valid[1]),
    .st_row(st_row[5:3]),
    .st_data(st_data[127:64]),
    .acc_valid(acc_valid[1]),
    .acc_thread(acc_thread[3:2]),
    .acc_reg(acc_reg[5:3]),
    .acc_row(acc_row[5:3]),
    .acc_rowen(acc_rowen[1]),
    .acc_data(acc_data[127:64]),
    .psum_valid(psum_valid[1]),
    .psum_thread(psum_thread[3:2]),
    .psum_row(psum_row[5:3]),
    .psum_data(psum_data[1*PSUM_BITS +: PSUM_BITS])
  );

  aida_lane u_lane2 (
    .clk_core(clk_core),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .op_valid(op_valid[2]),
    .op_code(op_code[11:8]),
    .op_size(op_size[2]),
    .op_thread(op_thread[5:4]),
    .op_rd(op_rd[8:6]),
    .op_rs1(op_rs1[8:6]),
    .op_rs2(op_rs2[8:6]),
    .op_vrow(op_vrow[8:6]),
    .op_shamt(op_shamt[11:8]),
    .op_rowmask(op_rowmask[23:16]),
    .ld_valid(ld_valid[2]),
    .ld_thread(ld_thread[5:4]),
    .ld_reg(ld_reg[8:6]),
    .ld_row(ld_row[8:6]),
    .ld_rowen(ld_rowen[2]),
    .ld_data(ld_data[191:128]),
    .st_valid(st_valid[2]),
    .st_row(st_row[8:6]),
    .st_data(st_data[191:128]),
    .acc_valid(acc_valid[2]),
    .acc_thread(acc_thread[5:4]),
    .acc_reg(acc_reg[8:6]),
    .acc_row(acc_row[8:6]),
    .acc_rowen(acc_rowen[2]),
    .acc_data(acc_data[191:128]),
    .psum_valid(psum_valid[2]),
    .psum_thread(psum_thread[5:4]),
    .psum_row(psum_row[8:6]),
    .psum_data(psum_data[2*PSUM_BITS +: PSUM_BITS])
  );

  aida_lane u_lane3 (
    .clk_core(clk_core),
    .rst_n(core_rst_sync_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .op_valid(op_valid[3]),
    .op_code(op_code[15:12]),
    .op_size(op_size[3]),
    .op_thread(op_thread[7:6]),
    .op_rd(op_rd[11:9]),
    .op_rs1(op_rs1[11:9]),
    .op_rs2(op_rs2[11:9]),
    .op_vrow(op_vrow[11:9]),
    .op_shamt(op_shamt[15:12]),
    .op_rowmask(op_rowmask[31:24]),
    .ld_valid(ld_valid[3]),
    .ld_thread(ld_thread[7:6]),
    .ld_reg(ld_reg[11:9]),
    .ld_row(ld_row[11:9]),
    .ld_rowen(ld_rowen[3]),
    .ld_data(ld_data[255:192]),
    .st_valid(st_valid[3]),
    .st_row(st_row[11:9]),
    .st_data(st_data[255:192]),
    .acc_valid(acc_valid[3]),
    .acc_thread(acc_thread[7:6]),
    .acc_reg(acc_reg[11:9]),
    .acc_row(acc_row[11:9]),
    .acc_rowen(acc_rowen[3]),
    .acc_data(acc_data[255:192]),
    .psum_valid(psum_valid[3]),
    .psum_thread(psum_thread[7:6]),
    .psum_row(psum_row[11:9]),
    .psum_data(psum_data[3*PSUM_BITS +: PSUM_BITS])
  );

  // Reduction tree and accumulators
  aida_accumulator u_accumulator (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .test_mode(test_mode),
    .psum_valid(psum_valid),
    .psum_thread(psum_thread),
    .psum_row(psum_row),
    .psum_data(psum_data),
    .accc_valid(accc_valid),
    .accc_op(accc_op),
    .accc_thread(accc_thread),
    .accc_reg(accc_reg),
    .accc_row(accc_row),
    .accc_rowen(accc_rowen),
    .acc_valid(acc_valid),
    .acc_thread(acc_thread),
    .acc_reg(acc_reg),
    .acc_row(acc_row),
    .acc_rowen(acc_rowen),
    .acc_data(acc_data),
    .group_done(group_done)
  );

  aida_perf_counters u_perf_counters (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .clear(perf_clear),
    .group_done(group_done),
    .perf_groups(perf_groups),
    .perf_window(perf_window)
  );

  // Control slave and registers
  aida_ahb_slave u_ahb_slave (
    .clk(clk_fab),
    .rst_n(fab_rst_sync_n),
    .core_rst_n(core_rst_fab_n),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr[7:2]),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .csr_req(csr_req),
    .csr_addr(csr_addr),
    .csr_write(csr_write),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_ready(csr_ready)
  );

  aida_csr u_csr (
    .clk(clk_core),
    .rst_n(core_rst_sync_n),
    .csr_req(csr_req),
    .csr_addr(csr_addr),
    .csr_write(csr_write),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .csr_ready(csr_ready),
    .ctl_start(ctl_start),
    .ctl_start_pc(ctl_start_pc),
    .sts_running(sts_running),
    .sts_halt(sts_halt),
    .sts_idle(sts_idle),
    .perf_clear(perf_clear),
    .perf_groups(perf_groups),
    .perf_window(perf_window),
    .irq(irq)
  );

  // Pass-through for the neighbour's bus, not clock gated
  aida_pass_through #(
    .WIDTH(576)
  ) u_pass_through (
    .clk(clk_pass),
    .rst_n(pass_rst_sync_n),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  // The flow stitches the top's own chains (clk_core 57:48, clk_pass 62:58, clk_fab 63)
  assign scan_out[63:48] = '0;

endmodule
