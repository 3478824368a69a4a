// AHB-Lite control slave

module aida_ahb_slave (
  input  logic clk,
  input  logic rst_n,
  input  logic core_rst_n,

  // AHB-Lite
  input  logic        ahb_hsel,
  input  logic [7:2]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // Request to the CSR block in clk_core
  output logic        csr_req,
  output logic [5:0]  csr_addr,
  output logic        csr_write,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata,
  input  logic        csr_ready
);

  logic ack_sync;
  logic ready_sync;

  logic address_phase;
  logic accept;
  logic refuse;
  logic error_now;
  logic done_ok;
  logic start_req;
  logic enter_error;

  logic        busy_q;
  logic        req_q;
  logic        error_first_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [5:0]  addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic [31:0] hrdata_q;

  // Synchronize the acknowledge and the CSR block's ready flag
  aida_sync2 u_ack_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(csr_ack),
    .q(ack_sync)
  );

  aida_sync2 u_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(csr_ready),
    .q(ready_sync)
  );

  // Decode the address phase
  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign accept = rst_n & ~busy_q & address_phase & (ahb_hsize == 3'b010) & core_rst_n;
  assign refuse = ~busy_q & address_phase & ~accept;

  // Finish with ERROR as soon as the core reset is seen, even if an acknowledge is on its way
  assign error_now = busy_q & ~core_rst_n;
  assign done_ok = busy_q & req_q & ack_sync & core_rst_n;
  assign start_req = busy_q & ~req_q & ready_sync & ~ack_sync & core_rst_n;

  // A transfer cut by the fab reset also ends with ERROR
  assign enter_error = refuse | error_now | (busy_q & ~rst_n);

  // Transfer and request state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      req_q <= 1'b0;
    end else if (error_now || done_ok) begin
      busy_q <= 1'b0;
      req_q <= 1'b0;
    end else if (accept) begin
      busy_q <= 1'b1;
    end else if (start_req) begin
      req_q <= 1'b1;
    end
  end

  // Held address phase and write data
  always_ff @(posedge clk) begin
    if (accept) begin
      addr_q <= ahb_haddr;
      write_q <= ahb_hwrite;
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q && !req_q) begin
      wdata_q <= ahb_hwdata;
    end
  end

  always_ff @(posedge clk) begin
    if (done_ok) begin
      hrdata_q <= csr_rdata;
    end
  end

  // Response flops run from their own logic during reset, so a transfer then still gets ERROR
  always_ff @(posedge clk) begin
    if (enter_error) begin
      error_first_q <= 1'b1;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b1;
    end else if (error_first_q) begin
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b1;
    end else if (accept || (busy_q && rst_n && !done_ok)) begin
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b0;
      hresp_q <= 1'b0;
    end else begin
      error_first_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;
  assign ahb_hrdata = hrdata_q;

  assign csr_req = req_q;
  assign csr_addr = addr_q;
  assign csr_write = write_q;
  assign csr_wdata = wdata_q;

endmodule
