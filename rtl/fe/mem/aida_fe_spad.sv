// Data scratchpad

module aida_fe_spad (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         dm_valid,
  input  logic         dm_write,
  input  logic [1:0]   dm_size,
  input  logic [13:0]  dm_addr,
  input  logic [31:0]  dm_wdata,
  output logic         dm_gnt,
  output logic [31:0]  dm_rdata,

  input  logic         load_valid,
  input  logic [7:0]   load_banks,
  input  logic [63:0]  load_addr,
  output logic         load_gnt,

  input  logic [7:0]   store_valid,
  input  logic [63:0]  store_addr,
  input  logic [511:0] store_data,
  input  logic [63:0]  store_mask,
  output logic [7:0]   store_gnt,
  output logic         store_rmw_busy,

  output logic [511:0] bank_data,

  input  logic         axi_valid,
  input  logic         axi_write,
  input  logic [13:4]  axi_addr,
  input  logic [127:0] axi_wdata,
  input  logic [15:0]  axi_strobe,
  input  logic [1:0]   axi_half_any,
  input  logic [1:0]   axi_half_full,
  output logic         axi_gnt,
  output logic [127:0] axi_rdata
);

  logic [7:0]  bank_ce;
  logic [7:0]  bank_we;
  logic [7:0]  bank_addr [8];
  logic [63:0] bank_wdata [8];
  logic [63:0] bank_rdata [8];
  logic [63:0] bank_data_q [8];
  logic [7:0]  read_q;

  logic [7:0]  rmw_q;
  logic [7:0]  rmw_store_q;
  logic [7:0]  rmw_addr_q [8];
  logic [7:0]  rmw_mask_q [8];
  logic [63:0] rmw_data_q [8];
  logic [7:0]  rmw_start;
  logic [7:0]  rmw_capture;

  logic [2:0]  scalar_bank;
  logic [7:0]  scalar_hit;
  logic [7:0]  scalar_take;
  logic [7:0]  scalar_mask;
  logic [63:0] scalar_data;
  logic [2:0]  scalar_read_bank_q;
  logic        scalar_read_half_q;

  logic [7:0]  axi_need;
  logic [7:0]  axi_full;
  logic [7:0]  axi_take;
  logic        axi_ok;
  logic [7:0]  axi_reserved;
  logic [1:0]  axi_pair_q;
  logic [1:0]  axi_pair_late_q;

  logic [7:0]  avail;
  logic [7:0]  scalar_blocked_q;
  logic [3:0]  axi_wait_q;
  logic [3:0]  lsu_wait_q;
  logic        lsu_waiting;
  logic        load_ok;
  logic [7:0]  load_take;
  logic [7:0]  store_full;
  logic [7:0]  store_take;
  logic [7:0]  lsu_reserved;
  logic        favor_axi_q;
  logic        favor_axi;
  logic [7:0]  lsu_side;

  // Scalar request, held off the banks of a row or beat that has waited 8 cycles
  assign scalar_bank = dm_addr[5:3];
  assign dm_gnt = dm_valid && !rmw_q[scalar_bank] && !scalar_blocked_q[scalar_bank];

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      scalar_hit[b] = dm_valid && scalar_bank == 3'(b) && !scalar_blocked_q[b];
    end
  end

  assign scalar_take = scalar_hit & ~rmw_q;

  // Place the store bytes on their lanes of the word
  always_comb begin
    case (dm_size)
      2'd0: begin
        scalar_mask = 8'h01 << dm_addr[2:0];
        scalar_data = {8{dm_wdata[7:0]}};
      end
      2'd1: begin
        scalar_mask = 8'h03 << {dm_addr[2:1], 1'b0};
        scalar_data = {4{dm_wdata[15:0]}};
      end
      default: begin
        scalar_mask = 8'h0F << {dm_addr[2], 2'b00};
        scalar_data = {2{dm_wdata}};
      end
    endcase
  end

  // AXI4 beat covers banks 2k and 2k+1
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      axi_need[b] = axi_valid && axi_addr[5:4] == 2'(b / 2) && (!axi_write || axi_half_any[b % 2]);
      axi_full[b] = axi_half_full[b % 2];
      store_full[b] = store_mask[8 * b +: 8] == 8'hFF;
    end
  end

  // Arbitrate the banks
  assign avail = ~rmw_q & ~scalar_hit;
  assign axi_ok = axi_valid && (axi_need & ~avail) == 8'h00;
  assign load_ok = load_valid && (load_banks & ~avail) == 8'h00;
  assign axi_reserved = axi_valid ? axi_need : 8'h00;
  assign lsu_reserved = load_valid ? load_banks : store_valid;

  // The favored side keeps its banks even while it waits, which bounds the other's wait.
  // A side that has waited 8 cycles takes the favor unless the other has too.
  always_comb begin
    if (axi_wait_q[3] != lsu_wait_q[3]) begin
      favor_axi = axi_wait_q[3];
    end else begin
      favor_axi = favor_axi_q;
    end
  end

  always_comb begin
    if (favor_axi) begin
      axi_gnt = axi_ok;
      load_gnt = load_ok && (load_banks & axi_reserved) == 8'h00;
      store_take = store_valid & avail & ~axi_reserved;
    end else begin
      load_gnt = load_ok;
      store_take = store_valid & avail;
      axi_gnt = axi_ok && (axi_need & lsu_reserved) == 8'h00;
    end
  end

  // Steer each bank's address and data by the requests alone, so that the grants reach only the enables.
  // The favored side owns every bank that it asks for, and the other side can win only the rest.
  assign lsu_side = favor_axi ? ~axi_reserved : lsu_reserved;

  assign axi_take = axi_gnt ? axi_need : 8'h00;
  assign load_take = load_gnt ? load_banks : 8'h00;
  assign store_gnt = store_take;

  // Age the waiting strided and AXI4 requests
  assign lsu_waiting = (load_valid && !load_gnt) || (store_valid & ~store_take) != 8'h00;

  // The blocked banks are registered to keep the grant logic off the scalar grant, so they follow the request by a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      axi_wait_q <= 4'd0;
      lsu_wait_q <= 4'd0;
      scalar_blocked_q <= 8'h00;
    end else begin
      scalar_blocked_q <= (axi_wait_q >= 4'd7 && axi_valid && !axi_gnt ? axi_need : 8'h00)
                          | (lsu_wait_q >= 4'd7 && lsu_waiting ? lsu_reserved : 8'h00);
      if (axi_valid && !axi_gnt) begin
        axi_wait_q <= axi_wait_q + 4'(!axi_wait_q[3]);
      end else begin
        axi_wait_q <= 4'd0;
      end
      if (lsu_waiting) begin
        lsu_wait_q <= lsu_wait_q + 4'(!lsu_wait_q[3]);
      end else begin
        lsu_wait_q <= 4'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_axi_q <= 1'b0;
    end else if (favor_axi && axi_gnt) begin
      favor_axi_q <= 1'b0;
    end else if (!favor_axi && (load_gnt || store_take != 8'h00)) begin
      favor_axi_q <= 1'b1;
    end
  end

  // Drive the bank pins.
  // The read-modify-write merge runs from a macro's output back into its own data pins in one cycle, so it stays one AND-OR level.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      logic [63:0] byte_mask;
      for (int i = 0; i < 8; i++) begin
        byte_mask[8 * i +: 8] = {8{rmw_mask_q[b][i]}};
      end
      bank_ce[b] = rmw_q[b] || scalar_take[b] || load_take[b] || store_take[b] || axi_take[b];
      bank_we[b] = rmw_q[b] || (store_take[b] && store_full[b]) || (axi_take[b] && axi_write && axi_full[b]);
      rmw_start[b] = (scalar_take[b] && dm_write)
                     || (store_take[b] && !store_full[b])
                     || (axi_take[b] && axi_write && !axi_full[b]);
      if (rmw_q[b]) begin
        bank_addr[b] = rmw_addr_q[b];
      end else if (scalar_hit[b]) begin
        bank_addr[b] = dm_addr[13:6];
      end else if (lsu_side[b] && load_valid) begin
        bank_addr[b] = load_addr[8 * b +: 8];
      end else if (lsu_side[b]) begin
        bank_addr[b] = store_addr[8 * b +: 8];
      end else begin
        bank_addr[b] = axi_addr[13:6];
      end
      if (rmw_q[b]) begin
        bank_wdata[b] = (bank_rdata[b] & ~byte_mask) | (rmw_data_q[b] & byte_mask);
      end else if (lsu_side[b]) begin
        bank_wdata[b] = store_data[64 * b +: 64];
      end else begin
        bank_wdata[b] = axi_wdata[64 * (b % 2) +: 64];
      end
    end
  end

  // Hold a narrow write for the cycle after its read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rmw_q <= 8'h00;
    end else begin
      rmw_q <= rmw_start;
    end
  end

  // Capture a candidate whenever the bank is free, so that the enable waits on no grant.
  // Only a started read-modify-write uses the capture, and a scalar or strided word that is taken always wins the capture.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      rmw_capture[b] = (scalar_take[b] && dm_write)
                       || (store_take[b] && !store_full[b])
                       || (avail[b] && axi_write && !axi_full[b] && axi_need[b]);
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (rmw_capture[b]) begin
        rmw_store_q[b] <= store_take[b];
        if (scalar_take[b]) begin
          rmw_addr_q[b] <= dm_addr[13:6];
          rmw_mask_q[b] <= scalar_mask;
          rmw_data_q[b] <= scalar_data;
        end else if (store_take[b]) begin
          rmw_addr_q[b] <= store_addr[8 * b +: 8];
          rmw_mask_q[b] <= store_mask[8 * b +: 8];
          rmw_data_q[b] <= store_data[64 * b +: 64];
        end else begin
          rmw_addr_q[b] <= axi_addr[13:6];
          rmw_mask_q[b] <= axi_strobe[8 * (b % 2) +: 8];
          rmw_data_q[b] <= axi_wdata[64 * (b % 2) +: 64];
        end
      end
    end
  end

  assign store_rmw_busy = (rmw_q & rmw_store_q) != 8'h00;

  // Macros
  aida_sram_256x64 b0 (.clk(clk), .ce(bank_ce[0]), .we(bank_we[0]), .addr(bank_addr[0]), .wdata(bank_wdata[0]), .rdata(bank_rdata[0]));
  aida_sram_256x64 b1 (.clk(clk), .ce(bank_ce[1]), .we(bank_we[1]), .addr(bank_addr[1]), .wdata(bank_wdata[1]), .rdata(bank_rdata[1]));
  aida_sram_256x64 b2 (.clk(clk), .ce(bank_ce[2]), .we(bank_we[2]), .addr(bank_addr[2]), .wdata(bank_wdata[2]), .rdata(bank_rdata[2]));
  aida_sram_256x64 b3 (.clk(clk), .ce(bank_ce[3]), .we(bank_we[3]), .addr(bank_addr[3]), .wdata(bank_wdata[3]), .rdata(bank_rdata[3]));
  aida_sram_256x64 b4 (.clk(clk), .ce(bank_ce[4]), .we(bank_we[4]), .addr(bank_addr[4]), .wdata(bank_wdata[4]), .rdata(bank_rdata[4]));
  aida_sram_256x64 b5 (.clk(clk), .ce(bank_ce[5]), .we(bank_we[5]), .addr(bank_addr[5]), .wdata(bank_wdata[5]), .rdata(bank_rdata[5]));
  aida_sram_256x64 b6 (.clk(clk), .ce(bank_ce[6]), .we(bank_we[6]), .addr(bank_addr[6]), .wdata(bank_wdata[6]), .rdata(bank_rdata[6]));
  aida_sram_256x64 b7 (.clk(clk), .ce(bank_ce[7]), .we(bank_we[7]), .addr(bank_addr[7]), .wdata(bank_wdata[7]), .rdata(bank_rdata[7]));

  // Capture the macro outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 8'h00;
    end else begin
      read_q <= bank_ce & ~bank_we;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (read_q[b]) begin
        bank_data_q[b] <= bank_rdata[b];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_data[64 * b +: 64] = bank_data_q[b];
    end
  end

  // Scalar read data straight from the macro
  always_ff @(posedge clk) begin
    if (dm_gnt && !dm_write) begin
      scalar_read_bank_q <= scalar_bank;
      scalar_read_half_q <= dm_addr[2];
    end
  end

  assign dm_rdata = bank_rdata[scalar_read_bank_q][32 * scalar_read_half_q +: 32];

  // AXI4 read data from the captured pair
  always_ff @(posedge clk) begin
    if (axi_gnt && !axi_write) begin
      axi_pair_q <= axi_addr[5:4];
    end
    axi_pair_late_q <= axi_pair_q;
  end

  assign axi_rdata = {bank_data_q[2 * axi_pair_late_q + 1], bank_data_q[2 * axi_pair_late_q]};

  // Checks
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
    !(load_valid && store_valid != 8'h00));

  for (genvar b = 0; b < 8; b++) begin : g_check
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      $onehot0({rmw_q[b], scalar_take[b], load_take[b], store_take[b], axi_take[b]}));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      rmw_start[b] |=> bank_ce[b] && bank_we[b] && bank_addr[b] == $past(bank_addr[b]));
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $time < 10)
      rmw_start[b] |-> rmw_capture[b]);
  end

endmodule
