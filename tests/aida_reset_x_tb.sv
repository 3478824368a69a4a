// Known control outputs after reset

`timescale 1ns/1ps

module aida_reset_x_tb;

  localparam realtime CORE_HALF = 0.4545;
  localparam realtime FAB_HALF = 1.25;
  localparam realtime PASS_HALF = 0.5;
  localparam realtime CORE_RESET = `CORE_RESET_NS;
  localparam realtime FAB_RESET = `FAB_RESET_NS;
  localparam realtime PASS_RESET = `PASS_RESET_NS;
  localparam realtime WATCH = 300.0;

  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_pass = 1'b0;
  logic core_rst_n = 1'b1;
  logic fab_rst_n = 1'b1;
  logic pass_rst_n = 1'b1;

  // Idle inputs
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;
  logic [127:0] axi_rdata;
  logic [3:0] axi_bid;
  logic [3:0] axi_rid;
  logic [1:0] axi_bresp;
  logic [1:0] axi_rresp;
  logic axi_awready;
  logic axi_wready;
  logic axi_bvalid;
  logic axi_arready;
  logic axi_rlast;
  logic axi_rvalid;
  logic irq;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic [575:0] pass_out;

  // Checked windows, one per clock domain
  logic watch_core = 1'b0;
  logic watch_fab = 1'b0;
  logic watch_pass = 1'b0;
  int unknown_samples = 0;
  string scenario;

  always #(CORE_HALF) clk_core = ~clk_core;
  always #(FAB_HALF) clk_fab = ~clk_fab;
  always #(PASS_HALF) clk_pass = ~clk_pass;

  aida_mvu dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_pass(clk_pass),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .pass_rst_n(pass_rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .axi_awid(4'h0),
    .axi_awaddr(32'h0),
    .axi_awlen(8'h0),
    .axi_awsize(3'h0),
    .axi_awburst(2'h1),
    .axi_awvalid(1'b0),
    .axi_awready(axi_awready),
    .axi_wdata(128'h0),
    .axi_wstrb(16'h0),
    .axi_wlast(1'b0),
    .axi_wvalid(1'b0),
    .axi_wready(axi_wready),
    .axi_bid(axi_bid),
    .axi_bresp(axi_bresp),
    .axi_bvalid(axi_bvalid),
    .axi_bready(1'b1),
    .axi_arid(4'h0),
    .axi_araddr(32'h0),
    .axi_arlen(8'h0),
    .axi_arsize(3'h0),
    .axi_arburst(2'h1),
    .axi_arvalid(1'b0),
    .axi_arready(axi_arready),
    .axi_rid(axi_rid),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rvalid(axi_rvalid),
    .axi_rready(1'b1),
    .irq(irq),
    .ahb_hsel(1'b0),
    .ahb_haddr(32'h0),
    .ahb_htrans(2'h0),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'h2),
    .ahb_hburst(3'h0),
    .ahb_hprot(4'h3),
    .ahb_hwdata(32'h0),
    .ahb_hready(1'b1),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pass_in('0),
    .pass_out(pass_out)
  );

  // Report every unknown control output while its domain is watched
  task automatic report(string name, logic [3:0] value);
    if ($isunknown(value)) begin
      unknown_samples++;
      if (unknown_samples <= 20) begin
        $display("reset_x: %s FAIL, %s is unknown (%b) at %0.3f ns", scenario, name, value, $realtime);
      end
    end
  endtask

  always @(negedge clk_core) begin
    if (watch_core) begin
      report("irq", {3'b0, irq});
      report("axi_awready", {3'b0, axi_awready});
      report("axi_wready", {3'b0, axi_wready});
      report("axi_bvalid", {3'b0, axi_bvalid});
      report("axi_bresp", {2'b0, axi_bresp});
      report("axi_arready", {3'b0, axi_arready});
      report("axi_rvalid", {3'b0, axi_rvalid});
      report("axi_rresp", {2'b0, axi_rresp});
      report("axi_rlast", {3'b0, axi_rlast});
    end
  end

  always @(negedge clk_fab) begin
    if (watch_fab) begin
      report("ahb_hreadyout", {3'b0, ahb_hreadyout});
      report("ahb_hresp", {3'b0, ahb_hresp});
    end
  end

  // The pass-through has no control output, so its cleared data stands in for one
  always @(negedge clk_pass) begin
    if (watch_pass) begin
      if ($isunknown(pass_out)) begin
        report("pass_out", 4'bx);
      end
    end
  end

  task automatic pulse_core();
    $display("reset_x: core_rst_n low for %0.1f ns at %0.3f ns", CORE_RESET, $realtime);
    core_rst_n = 1'b0;
    #(CORE_RESET);
    core_rst_n = 1'b1;
    watch_core = 1'b1;
  endtask

  task automatic pulse_fab();
    $display("reset_x: fab_rst_n low for %0.1f ns at %0.3f ns", FAB_RESET, $realtime);
    fab_rst_n = 1'b0;
    #(FAB_RESET);
    fab_rst_n = 1'b1;
    watch_fab = 1'b1;
  endtask

  task automatic pulse_pass();
    $display("reset_x: pass_rst_n low for %0.1f ns at %0.3f ns", PASS_RESET, $realtime);
    pass_rst_n = 1'b0;
    #(PASS_RESET);
    pass_rst_n = 1'b1;
    watch_pass = 1'b1;
  endtask

  initial begin
    if (!$value$plusargs("reset=%s", scenario)) begin
      scenario = "all";
    end
    $display("reset_x: scenario %s, every flop starts unknown", scenario);

    // Hold the design's assertions until the core reset has reached every flop.
    // Before that the synchronized reset is itself unknown, so a disable iff cannot take effect.
    $assertoff(0, dut);
    fork
      begin
        #(4 * 2 * CORE_HALF);
        $asserton(0, dut);
      end
    join_none

    // Reset from the start the domains whose own reset comes later, so that their assertions hold
    case (scenario)
      "core": pulse_core();
      "fab": begin
        pulse_core();
        #(31.3);
        pulse_fab();
      end
      "pass": begin
        pulse_core();
        #(31.3);
        pulse_pass();
      end
      "all": begin
        fork
          pulse_core();
          pulse_fab();
          pulse_pass();
        join
        #(WATCH);
        $display("reset_x: all three released, now each reset alone");
        pulse_core();
        #(WATCH);
        pulse_fab();
        #(WATCH);
        pulse_pass();
      end
      default: $fatal(1, "reset_x: unknown scenario %s", scenario);
    endcase
    #(WATCH);

    if (unknown_samples != 0) begin
      $error("reset_x: %s FAIL, %0d unknown samples of control outputs", scenario, unknown_samples);
    end else begin
      $display("reset_x: %s known, no control output unknown after the reset acted", scenario);
    end
    $finish;
  end

endmodule
