// AXI4 slave write channels

module aida_fe_axi_write
  import aida_fe_axi_pkg::*;
(
  input  logic         clk,
  input  logic         gclk,
  input  logic         rst_n,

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

  output logic         clock_enable,
  output logic         beat_valid,
  output logic         beat_imem,
  output logic [13:4]  beat_addr,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_strobe,
  output logic [1:0]   beat_any,
  output logic [1:0]   beat_full,
  input  logic         beat_gnt
);

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // Port flops
  logic         awvalid_q;
  logic [3:0]   awid_q;
  logic [31:0]  awaddr_q;
  logic [7:0]   awlen_q;
  logic [2:0]   awsize_q;
  logic [1:0]   awburst_q;
  logic         wvalid_q;
  logic [127:0] wdata_q;
  logic [15:0]  wstrb_q;
  logic         wlast_q;

  logic         awready_q;
  logic         wready_q;
  logic         awready_port_q;
  logic         wready_port_q;
  logic         bvalid_port_q;
  logic         aw_open_q;
  logic         w_open_q;
  logic         bvalid_q;
  logic [3:0]   bid_q;
  logic [1:0]   bresp_q;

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

  // Beat queue, the head is entry 0
  logic [127:0] entry_data [4];
  logic [15:0]  entry_strobe [4];
  logic [13:4]  entry_addr [4];
  logic [1:0]   entry_any [4];
  logic [1:0]   entry_full [4];
  logic [3:0]   entry_last;
  logic [2:0]   count_q;
  logic         beat_valid_q;
  logic         mapped_next;
  logic [2:0]   count_kept;
  logic         valid_if_kept;
  logic         valid_if_popped;
  logic [15:0]  push_strobe;
  logic [2:0]   push_index;

  logic         aw_accept;
  logic         w_accept;
  logic [2:0]   size;
  logic [8:0]   left_now;
  logic [8:0]   left_after;
  logic [2:0]   count_next;
  logic         pop;
  logic         head_last;

  // Register the inputs at the port, payload on the gated clock
  always_ff @(posedge clk) begin
    awvalid_q <= axi_awvalid;
    wvalid_q <= axi_wvalid;
  end

  always_ff @(posedge gclk) begin
    awid_q <= axi_awid;
    awaddr_q <= axi_awaddr;
    awlen_q <= axi_awlen;
    awsize_q <= axi_awsize;
    awburst_q <= axi_awburst;
    wdata_q <= axi_wdata;
    wstrb_q <= axi_wstrb;
    wlast_q <= axi_wlast;
  end

  // Outputs from flops, ready and valid cleared by reset at once.
  // The ports take their own copies of the ready and valid flops, so that each port path is one flop and one AND.
  assign axi_awready = awready_port_q && rst_n;
  assign axi_wready = wready_port_q && rst_n;
  assign axi_bvalid = bvalid_port_q && rst_n;
  assign axi_bid = bid_q;
  assign axi_bresp = bresp_q;

  // Remember what the port offered, a transfer is seen one cycle late
  always_ff @(posedge clk) begin
    aw_open_q <= axi_awready;
    w_open_q <= axi_wready;
  end

  assign aw_accept = awvalid_q && aw_open_q;
  assign w_accept = wvalid_q && w_open_q;
  assign clock_enable = awready_q || wready_q || w_open_q || count_q != 3'd0;

  // Accept one burst at a time, ready is offered every other cycle while idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      awready_port_q <= 1'b0;
    end else begin
      awready_q <= !busy_q && !aw_accept && !awready_q;
      awready_port_q <= !busy_q && !aw_accept && !awready_q;
    end
  end

  assign size = awsize_q > 3'd4 ? 3'd4 : awsize_q;

  always_ff @(posedge clk) begin
    if (aw_accept) begin
      id_q <= awid_q;
      address_q <= awaddr_q[13:0];
      size_q <= size;
      burst_q <= awburst_q;
      wrap_mask_q <= 12'(({4'h0, awlen_q} + 12'd1) << size) - 12'd1;
      imem_q <= awaddr_q[31:13] == 19'h0;
      dmem_q <= awaddr_q[31:14] == 18'h4;
    end else if (w_accept) begin
      address_q <= next_address(address_q, size_q, burst_q, wrap_mask_q);
    end
  end

  // Offer wready only with room for the beat in flight and the next one
  assign left_now = aw_accept ? {1'b0, awlen_q} + 9'd1 : left_q - 9'(w_accept);
  assign left_after = left_now - 9'(wready_q);
  assign count_next = count_q + 3'(w_accept) - 3'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      left_q <= 9'd0;
      wready_q <= 1'b0;
      wready_port_q <= 1'b0;
    end else begin
      left_q <= left_now;
      wready_q <= (busy_q || aw_accept) && left_after != 9'd0 && count_next + 3'(wready_q) < 3'd4;
      wready_port_q <= (busy_q || aw_accept) && left_after != 9'd0 && count_next + 3'(wready_q) < 3'd4;
    end
  end

  // Queue the accepted beats with their address and lanes, and shift the queue on each pop
  assign push_strobe = wstrb_q & beat_lanes(address_q[3:0], size_q);
  assign push_index = count_q - 3'(pop);

  always_ff @(posedge gclk) begin
    for (int i = 0; i < 4; i++) begin
      if (w_accept && push_index == 3'(i)) begin
        entry_data[i] <= wdata_q;
        entry_strobe[i] <= push_strobe;
        entry_addr[i] <= address_q[13:4];
        entry_any[i] <= {push_strobe[15:8] != 8'h00, push_strobe[7:0] != 8'h00};
        entry_full[i] <= {push_strobe[15:8] == 8'hFF, push_strobe[7:0] == 8'hFF};
      end else if (pop && i < 3) begin
        entry_data[i] <= entry_data[i + 1];
        entry_strobe[i] <= entry_strobe[i + 1];
        entry_addr[i] <= entry_addr[i + 1];
        entry_any[i] <= entry_any[i + 1];
        entry_full[i] <= entry_full[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (w_accept && push_index == 3'(i)) begin
        entry_last[i] <= left_q == 9'd1;
      end else if (pop && i < 3) begin
        entry_last[i] <= entry_last[i + 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else begin
      count_q <= count_next;
    end
  end

  // Register the head beat's valid from the next queue state, with both outcomes of the late grant prepared,
  // so that the memory arbitration starts at a flop
  assign mapped_next = aw_accept ? awaddr_q[31:13] == 19'h0 || awaddr_q[31:14] == 18'h4 : imem_q || dmem_q;
  assign count_kept = count_q + 3'(w_accept);
  assign valid_if_kept = count_kept != 3'd0 && mapped_next;
  assign valid_if_popped = count_kept != 3'd1 && mapped_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
    end else begin
      beat_valid_q <= pop ? valid_if_popped : valid_if_kept;
    end
  end

  // Write the head beat, a beat outside the map is dropped
  assign beat_valid = beat_valid_q;
  assign beat_imem = imem_q;
  assign beat_addr = entry_addr[0];
  assign beat_data = entry_data[0];
  assign beat_strobe = entry_strobe[0];
  assign beat_any = entry_any[0];
  assign beat_full = entry_full[0];
  assign head_last = entry_last[0];
  assign pop = count_q != 3'd0 && (beat_gnt || !(imem_q || dmem_q));

  // Respond once the last beat is written, and hold the response until bready, which is used before a flop
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      bvalid_q <= 1'b0;
      bvalid_port_q <= 1'b0;
      bid_q <= 4'h0;
      bresp_q <= RESP_OKAY;
    end else begin
      if (aw_accept) begin
        busy_q <= 1'b1;
      end else if (bvalid_q && axi_bready) begin
        busy_q <= 1'b0;
      end
      if (pop && head_last) begin
        bvalid_q <= 1'b1;
        bvalid_port_q <= 1'b1;
        bid_q <= id_q;
        bresp_q <= imem_q || dmem_q ? RESP_OKAY : RESP_DECERR;
      end else if (axi_bready) begin
        bvalid_q <= 1'b0;
        bvalid_port_q <= 1'b0;
      end
    end
  end

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    axi_bvalid && !axi_bready |=> axi_bvalid && $stable(axi_bid) && $stable(axi_bresp));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    w_accept |-> count_q < 3'd4 && busy_q);

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    beat_valid_q == (count_q != 3'd0 && (imem_q || dmem_q)));
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    awready_port_q == awready_q && wready_port_q == wready_q && bvalid_port_q == bvalid_q);

  // The burst length ends a burst, wlast is only checked
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    w_accept |-> wlast_q == (left_q == 9'd1));

endmodule
