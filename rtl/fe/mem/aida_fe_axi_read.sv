// AXI4 slave read channels

module aida_fe_axi_read
  import aida_fe_axi_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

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

  output logic         request_valid,
  output logic         request_imem,
  output logic [13:4]  request_addr,
  input  logic         request_gnt,
  input  logic [127:0] imem_rdata,
  input  logic [127:0] spad_rdata
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;
  localparam int QUEUE_DEPTH = 4;

  // Port flops
  logic         arvalid_q;
  logic [3:0]   arid_q;
  logic [31:0]  araddr_q;
  logic [7:0]   arlen_q;
  logic [2:0]   arsize_q;
  logic [1:0]   arburst_q;

  logic         arready_q;
  logic         arready_port_q;
  logic         rvalid_port_q;
  logic         ar_open_q;
  logic         rvalid_q;
  logic [3:0]   rid_q;
  logic [127:0] rdata_q;
  logic [1:0]   rresp_q;
  logic         rlast_q;

  // Burst state
  logic         busy_q;
  logic [3:0]   id_q;
  logic [13:0]  address_q;
  logic [2:0]   size_q;
  logic [1:0]   burst_q;
  logic [11:0]  wrap_mask_q;
  logic         imem_q;
  logic         dmem_q;
  logic [8:0]   left_q;
  logic [2:0]   credits_q;
  logic         request_valid_q;
  logic         mapped_next;
  logic [2:0]   credits_kept;
  logic         valid_if_kept;
  logic         valid_if_taken;

  // Read pipeline, the data is captured two cycles after the grant
  logic         stage1_valid_q;
  logic [3:0]   stage1_id_q;
  logic         stage1_last_q;
  logic         stage1_imem_q;
  logic         stage1_dmem_q;
  logic         stage2_valid_q;
  logic [3:0]   stage2_id_q;
  logic         stage2_last_q;
  logic         stage2_imem_q;
  logic         stage2_dmem_q;

  // Response queue
  logic [127:0] entry_data [QUEUE_DEPTH];
  logic [3:0]   entry_id [QUEUE_DEPTH];
  logic [1:0]   entry_resp [QUEUE_DEPTH];
  logic         entry_last [QUEUE_DEPTH];
  logic [1:0]   write_pointer_q;
  logic [1:0]   read_pointer_q;
  logic [2:0]   count_q;

  logic         ar_accept;
  logic [2:0]   size;
  logic         issue;
  logic         taken;
  logic         output_free;
  logic         pop;
  logic [127:0] beat_data;

  // Register the inputs at the port
  always_ff @(posedge clk) begin
    arvalid_q <= axi_arvalid;
    arid_q <= axi_arid;
    araddr_q <= axi_araddr;
    arlen_q <= axi_arlen;
    arsize_q <= axi_arsize;
    arburst_q <= axi_arburst;
  end

  // Outputs from flops, ready and valid cleared by reset at once.
  // The ports take their own copies of the ready and valid flops, so that each port path is one flop and one AND.
  assign axi_arready = arready_port_q && rst_n;
  assign axi_rvalid = rvalid_port_q && rst_n;
  assign axi_rid = rid_q;
  assign axi_rdata = rdata_q;
  assign axi_rresp = rresp_q;
  assign axi_rlast = rlast_q;

  always_ff @(posedge clk) begin
    ar_open_q <= axi_arready;
  end

  assign ar_accept = arvalid_q && ar_open_q;

  // Accept one burst at a time, ready is offered every other cycle while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      arready_port_q <= 1'b0;
    end else begin
      arready_q <= !busy_q && !ar_accept && !arready_q;
      arready_port_q <= !busy_q && !ar_accept && !arready_q;
    end
  end

  assign size = arsize_q > 3'd4 ? 3'd4 : arsize_q;

  // Issue one beat per cycle while the queue has credit.
  // The request is registered from the next burst state, so that the scratchpad arbitration starts at a flop.
  assign issue = busy_q && credits_q != 3'd0;
  assign request_valid = request_valid_q;
  assign request_imem = imem_q;
  assign request_addr = address_q[13:4];
  assign taken = issue && (request_gnt || !(imem_q || dmem_q));

  always_ff @(posedge clk) begin
    if (ar_accept) begin
      id_q <= arid_q;
      address_q <= araddr_q[13:0];
      size_q <= size;
      burst_q <= arburst_q;
      wrap_mask_q <= 12'(({4'h0, arlen_q} + 12'd1) << size) - 12'd1;
      imem_q <= araddr_q[31:13] == 19'h0;
      dmem_q <= araddr_q[31:14] == 18'h4;
    end else if (taken) begin
      address_q <= next_address(address_q, size_q, burst_q, wrap_mask_q);
    end
  end

  // Prepare the next request for both outcomes of the late grant
  assign mapped_next = ar_accept ? araddr_q[31:13] == 19'h0 || araddr_q[31:14] == 18'h4 : imem_q || dmem_q;
  assign credits_kept = credits_q + 3'(pop);
  assign valid_if_kept = (ar_accept || busy_q) && credits_kept != 3'd0 && mapped_next;
  assign valid_if_taken = left_q != 9'd1 && credits_kept != 3'd1 && mapped_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= taken ? valid_if_taken : valid_if_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      left_q <= 9'd0;
      credits_q <= 3'(QUEUE_DEPTH);
    end else begin
      if (ar_accept) begin
        busy_q <= 1'b1;
        left_q <= {1'b0, arlen_q} + 9'd1;
      end else if (taken) begin
        busy_q <= left_q != 9'd1;
        left_q <= left_q - 9'd1;
      end
      credits_q <= credits_q + 3'(pop) - 3'(taken);
    end
  end

  // Follow each beat to its data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= taken;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    stage1_id_q <= id_q;
    stage1_last_q <= left_q == 9'd1;
    stage1_imem_q <= imem_q;
    stage1_dmem_q <= dmem_q;
    stage2_id_q <= stage1_id_q;
    stage2_last_q <= stage1_last_q;
    stage2_imem_q <= stage1_imem_q;
    stage2_dmem_q <= stage1_dmem_q;
  end

  // Reads outside the map return zero
  always_comb begin
    if (stage2_dmem_q) begin
      beat_data = spad_rdata;
    end else if (stage2_imem_q) begin
      beat_data = imem_rdata;
    end else begin
      beat_data = 128'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (stage2_valid_q) begin
      entry_data[write_pointer_q] <= beat_data;
      entry_id[write_pointer_q] <= stage2_id_q;
      entry_last[write_pointer_q] <= stage2_last_q;
      entry_resp[write_pointer_q] <= stage2_imem_q || stage2_dmem_q ? RESP_OKAY : RESP_DECERR;
    end
  end

  // The output stage holds until rready, which is the one input used before a flop
  assign output_free = !rvalid_q || axi_rready;
  assign pop = output_free && count_q != 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer_q <= 2'd0;
      read_pointer_q <= 2'd0;
      count_q <= 3'd0;
    end else begin
      write_pointer_q <= write_pointer_q + 2'(stage2_valid_q);
      read_pointer_q <= read_pointer_q + 2'(pop);
      count_q <= count_q + 3'(stage2_valid_q) - 3'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      rvalid_port_q <= 1'b0;
      rid_q <= 4'h0;
      rresp_q <= RESP_OKAY;
      rlast_q <= 1'b0;
    end else begin
      if (output_free) begin
        rvalid_q <= count_q != 3'd0;
        rvalid_port_q <= count_q != 3'd0;
      end
      if (pop) begin
        rid_q <= entry_id[read_pointer_q];
        rresp_q <= entry_resp[read_pointer_q];
        rlast_q <= entry_last[read_pointer_q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      rdata_q <= entry_data[read_pointer_q];
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    axi_rvalid && !axi_rready |=> axi_rvalid && $stable(axi_rdata) && $stable(axi_rid)
                                  && $stable(axi_rresp) && $stable(axi_rlast));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    stage2_valid_q |-> count_q < 3'(QUEUE_DEPTH) || pop);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    arready_port_q == arready_q && rvalid_port_q == rvalid_q);
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    request_valid_q == (issue && (imem_q || dmem_q)));

endmodule
