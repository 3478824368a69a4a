// Instruction SRAM

module aida_fe_imem (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         if_valid,
  input  logic [12:2]  if_addr,
  output logic         if_gnt,
  output logic [31:0]  if_data,

  input  logic         axi_valid,
  input  logic         axi_write,
  input  logic [12:4]  axi_addr,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_strobe,
  input  logic [1:0]   axi_half_any,
  input  logic [1:0]   axi_half_full,
  output logic         axi_gnt,
  output logic [127:0] axi_rdata
);

  logic [3:0]   macro_ce;
  logic [3:0]   macro_we;
  logic [7:0]   macro_addr [4];
  logic [63:0]  macro_wdata [4];
  logic [63:0]  macro_rdata [4];

  logic [3:0]   rmw_q;
  logic [7:0]   rmw_addr_q [4];
  logic [7:0]   rmw_mask_q [4];
  logic [63:0]  rmw_data_q [4];
  logic [3:0]   rmw_start;

  logic [3:0]   axi_need;
  logic [3:0]   axi_full;
  logic [3:0]   axi_take;
  logic [3:0]   busy;
  logic [1:0]   fetch_macro;
  logic [3:0]   fetch_take;
  logic [1:0]   fetch_macro_q;
  logic         fetch_half_q;
  logic         axi_read_q;
  logic         axi_pair_q;
  logic [127:0] axi_rdata_q;

  // AXI4 beat covers macros 2k and 2k+1
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      axi_need[m] = axi_valid && axi_addr[4] == 1'(m / 2) && (!axi_write || axi_half_any[m % 2]);
      axi_full[m] = axi_half_full[m % 2];
    end
  end

  // DMA wins over fetch, a fetch to a busy macro replays
  assign axi_gnt = axi_valid && (axi_need & rmw_q) == 4'h0;
  assign axi_take = axi_gnt ? axi_need : 4'h0;
  assign busy = rmw_q | axi_need;
  assign fetch_macro = if_addr[4:3];
  assign if_gnt = if_valid && !busy[fetch_macro];

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      fetch_take[m] = if_gnt && fetch_macro == 2'(m);
    end
  end

  // Drive the macro pins.
  // The read-modify-write merge runs from a macro's output back into its own data pins in one cycle, so it stays one AND-OR level.
  always_comb begin
    for (int m = 0; m < 4; m++) begin
      logic [63:0] byte_mask;
      for (int i = 0; i < 8; i++) begin
        byte_mask[8 * i +: 8] = {8{rmw_mask_q[m][i]}};
      end
      macro_ce[m] = rmw_q[m] || axi_take[m] || fetch_take[m];
      macro_we[m] = rmw_q[m] || (axi_take[m] && axi_write && axi_full[m]);
      rmw_start[m] = axi_take[m] && axi_write && !axi_full[m];
      if (rmw_q[m]) begin
        macro_addr[m] = rmw_addr_q[m];
      end else if (axi_take[m]) begin
        macro_addr[m] = axi_addr[12:5];
      end else begin
        macro_addr[m] = if_addr[12:5];
      end
      if (rmw_q[m]) begin
        macro_wdata[m] = (macro_rdata[m] & ~byte_mask) | (rmw_data_q[m] & byte_mask);
      end else begin
        macro_wdata[m] = axi_wdata[64 * (m % 2) +: 64];
      end
    end
  end

  // Hold a partial beat for the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_q <= 4'h0;
    end else begin
      rmw_q <= rmw_start;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (rmw_start[m]) begin
        rmw_addr_q[m] <= axi_addr[12:5];
        rmw_mask_q[m] <= axi_strobe[8 * (m % 2) +: 8];
        rmw_data_q[m] <= axi_wdata[64 * (m % 2) +: 64];
      end
    end
  end

  // Macros
  aida_sram_256x64 i0 (.clk(clk), .ce(macro_ce[0]), .we(macro_we[0]), .addr(macro_addr[0]), .wdata(macro_wdata[0]), .rdata(macro_rdata[0]));
  aida_sram_256x64 i1 (.clk(clk), .ce(macro_ce[1]), .we(macro_we[1]), .addr(macro_addr[1]), .wdata(macro_wdata[1]), .rdata(macro_rdata[1]));
  aida_sram_256x64 i2 (.clk(clk), .ce(macro_ce[2]), .we(macro_we[2]), .addr(macro_addr[2]), .wdata(macro_wdata[2]), .rdata(macro_rdata[2]));
  aida_sram_256x64 i3 (.clk(clk), .ce(macro_ce[3]), .we(macro_we[3]), .addr(macro_addr[3]), .wdata(macro_wdata[3]), .rdata(macro_rdata[3]));

  // Fetch data straight from the macro
  always_ff @(posedge clk) begin
    if (if_gnt) begin
      fetch_macro_q <= fetch_macro;
      fetch_half_q <= if_addr[2];
    end
  end

  assign if_data = macro_rdata[fetch_macro_q][32 * fetch_half_q +: 32];

  // Capture the AXI4 read pair one cycle after the read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_read_q <= 1'b0;
    end else begin
      axi_read_q <= axi_gnt && !axi_write;
    end
  end

  always_ff @(posedge clk) begin
    if (axi_gnt && !axi_write) begin
      axi_pair_q <= axi_addr[4];
    end
    if (axi_read_q) begin
      axi_rdata_q <= {macro_rdata[2 * axi_pair_q + 1], macro_rdata[2 * axi_pair_q]};
    end
  end

  assign axi_rdata = axi_rdata_q;

  // Checks
  for (genvar m = 0; m < 4; m++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      $onehot0({rmw_q[m], axi_take[m], fetch_take[m]}));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      rmw_start[m] |=> macro_ce[m] && macro_we[m] && macro_addr[m] == $past(macro_addr[m]));
  end

endmodule
