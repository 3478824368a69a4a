// AXI4 slave

module aida_fe_axi (
  input  logic         clk,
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

  output logic         mem_valid,
  output logic         mem_write,
  output logic         mem_imem,
  output logic [13:4]  mem_addr,
  output logic [127:0] mem_wdata,
  output logic [15:0]  mem_strobe,
  output logic [1:0]   mem_any,
  output logic [1:0]   mem_full,
  input  logic         mem_gnt,
  input  logic [127:0] imem_rdata,
  input  logic [127:0] spad_rdata
);

  logic         write_clock_enable;
  logic         write_clock;
  logic         beat_valid;
  logic         beat_imem;
  logic [13:4]  beat_addr;
  logic [1:0]   beat_any;
  logic [1:0]   beat_full;
  logic         beat_gnt;
  logic         request_valid;
  logic         request_imem;
  logic [13:4]  request_addr;
  logic         request_gnt;
  logic         pick_write;
  logic         favor_write_q;

  // Gate the write path
  aida_clock_gate u_gate_write (
    .clk(clk),
    .enable(write_clock_enable),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .gclk(write_clock)
  );

  aida_fe_axi_write u_write (
    .clk(clk),
    .gclk(write_clock),
    .rst_n(rst_n),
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
    .clock_enable(write_clock_enable),
    .beat_valid(beat_valid),
    .beat_imem(beat_imem),
    .beat_addr(beat_addr),
    .beat_data(mem_wdata),
    .beat_strobe(mem_strobe),
    .beat_any(beat_any),
    .beat_full(beat_full),
    .beat_gnt(beat_gnt)
  );

  aida_fe_axi_read u_read (
    .clk(clk),
    .rst_n(rst_n),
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
    .request_valid(request_valid),
    .request_imem(request_imem),
    .request_addr(request_addr),
    .request_gnt(request_gnt),
    .imem_rdata(imem_rdata),
    .spad_rdata(spad_rdata)
  );

  // Alternate between write beats and read beats
  assign pick_write = beat_valid && (!request_valid || favor_write_q);
  assign mem_valid = beat_valid || request_valid;
  assign mem_write = pick_write;
  assign mem_imem = pick_write ? beat_imem : request_imem;
  assign mem_addr = pick_write ? beat_addr : request_addr;
  assign mem_any = pick_write ? beat_any : 2'b11;
  assign mem_full = beat_full;
  assign beat_gnt = pick_write && mem_gnt;
  assign request_gnt = !pick_write && mem_gnt;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_write_q <= 1'b0;
    end else if (beat_gnt) begin
      favor_write_q <= 1'b0;
    end else if (request_gnt) begin
      favor_write_q <= 1'b1;
    end
  end

endmodule
