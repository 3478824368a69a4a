// Aida-MVU top-level testbench

`timescale 1ns / 1ps

module aida_tb;

  // CSR offsets
  localparam logic [31:0] CSR_ID = 32'h00;
  localparam logic [31:0] CSR_CTRL = 32'h04;
  localparam logic [31:0] CSR_STATUS = 32'h08;
  localparam logic [31:0] CSR_IRQ_EN = 32'h0C;
  localparam logic [31:0] CSR_IRQ_STATUS = 32'h10;
  localparam logic [31:0] CSR_START_PC = 32'h20;
  localparam logic [31:0] CSR_PERF_CTRL = 32'h30;
  localparam logic [31:0] CSR_PERF_GROUPS = 32'h34;
  localparam logic [31:0] CSR_PERF_WINDOW = 32'h38;
  localparam logic [31:0] ID_VALUE = 32'h4D56_5531;

  // AXI4 map
  localparam logic [31:0] IMEM_BASE = 32'h0000_0000;
  localparam int          IMEM_BYTES = 8192;
  localparam logic [31:0] DMEM_BASE = 32'h0001_0000;
  localparam int          DMEM_BYTES = 16384;
  localparam logic [1:0]  BURST_FIXED = 2'b00;
  localparam logic [1:0]  BURST_INCR = 2'b01;
  localparam logic [1:0]  BURST_WRAP = 2'b10;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  // Bench areas of the scratchpad
  localparam int          MEASURE_BASE = 16'h3F00;
  localparam int          DMA_BASE = 16'h3000;
  localparam int          DMA_LIMIT = 16'h3F00;
  localparam int          IMEM_DMA_BASE = 16'h1800;

  // Reset lengths and bounds
  localparam real         CORE_RESET_MIN_NS = 7.5;
  localparam real         FAB_RESET_MIN_NS = 20.0;
  localparam real         PASS_RESET_MIN_NS = 8.0;
  localparam int          AXI_WAIT_BOUND = 16;
  localparam real         DOT_MACS_GOAL = 128.0;
  // Six consecutive slots of one thread, from one cycle read to the next
  localparam int          QUEUE_WINDOW_CYCLES = 24;

  // Clocks and resets
  logic        clk_core = 1'b0;
  logic        clk_fab = 1'b0;
  logic        clk_pass = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic        pass_rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [63:0] scan_in = '0;
  logic [63:0] scan_out;

  // AXI4
  logic [3:0]   axi_awid;
  logic [31:0]  axi_awaddr;
  logic [7:0]   axi_awlen;
  logic [2:0]   axi_awsize;
  logic [1:0]   axi_awburst;
  logic         axi_awvalid;
  logic         axi_awready;
  logic [127:0] axi_wdata;
  logic [15:0]  axi_wstrb;
  logic         axi_wlast;
  logic         axi_wvalid;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready;
  logic [3:0]   axi_arid;
  logic [31:0]  axi_araddr;
  logic [7:0]   axi_arlen;
  logic [2:0]   axi_arsize;
  logic [1:0]   axi_arburst;
  logic         axi_arvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready;

  // AHB-Lite
  logic        ahb_hsel;
  logic [31:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [2:0]  ahb_hsize;
  logic [2:0]  ahb_hburst;
  logic [3:0]  ahb_hprot;
  logic [31:0] ahb_hwdata;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  // Interrupt and pass-through
  logic         irq;
  logic [575:0] pass_in;
  logic [575:0] pass_out;

  // Checks start once the first reset has acted
  bit          checks_on = 0;

  // Design under test
  aida_mvu dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_pass(clk_pass),
    .core_rst_n(core_rst_n),
    .fab_rst_n(fab_rst_n),
    .pass_rst_n(pass_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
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
    .irq(irq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  // Bus models and checkers
  aida_axi_master axi (
    .clk(clk_core),
    .check_enable(checks_on),
    .awid(axi_awid),
    .awaddr(axi_awaddr),
    .awlen(axi_awlen),
    .awsize(axi_awsize),
    .awburst(axi_awburst),
    .awvalid(axi_awvalid),
    .awready(axi_awready),
    .wdata(axi_wdata),
    .wstrb(axi_wstrb),
    .wlast(axi_wlast),
    .wvalid(axi_wvalid),
    .wready(axi_wready),
    .bid(axi_bid),
    .bresp(axi_bresp),
    .bvalid(axi_bvalid),
    .bready(axi_bready),
    .arid(axi_arid),
    .araddr(axi_araddr),
    .arlen(axi_arlen),
    .arsize(axi_arsize),
    .arburst(axi_arburst),
    .arvalid(axi_arvalid),
    .arready(axi_arready),
    .rid(axi_rid),
    .rdata(axi_rdata),
    .rresp(axi_rresp),
    .rlast(axi_rlast),
    .rvalid(axi_rvalid),
    .rready(axi_rready)
  );

  logic [1:0] fab_side_reset;

  assign fab_side_reset = {core_in_fab_model.in_reset, fab_reset_model.in_reset};

  aida_ahb_master ahb (
    .clk(clk_fab),
    .check_enable(checks_on),
    .reset_view(fab_side_reset),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hburst(ahb_hburst),
    .hprot(ahb_hprot),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  aida_pass_checker pass (
    .clk(clk_pass),
    .raw_rst_n(pass_rst_n),
    .check_enable(checks_on),
    .pass_in(pass_in),
    .pass_out(pass_out)
  );

  aida_irq_monitor irq_monitor (
    .clk(clk_core),
    .check_enable(checks_on),
    .irq(irq)
  );

  aida_reset_model core_reset_model (
    .clk(clk_core),
    .raw_rst_n(core_rst_n)
  );

  aida_reset_model fab_reset_model (
    .clk(clk_fab),
    .raw_rst_n(fab_rst_n)
  );

  aida_reset_model core_in_fab_model (
    .clk(clk_fab),
    .raw_rst_n(core_rst_n)
  );

  //--------------------------------------------------------------------------
  // Run control

  string       test_name = "rv32";
  string       case_folder = "tests/cases";
  int unsigned seed = 1;
  real         core_period = 0.909;
  real         fab_period = 2.5;
  real         pass_period = 1.0;
  int unsigned errors = 0;
  longint unsigned core_cycle = 0;
  longint unsigned fab_cycle = 0;
  real         watchdog_us = 150.0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("%t FAIL [%s] %s", $realtime, test_name, message);
  endtask

  task automatic progress(input string message);
    $display("%t [%s] %s", $realtime, test_name, message);
  endtask

  task automatic core_cycles(input int count);
    repeat (count)
      @(negedge clk_core);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count)
      @(negedge clk_fab);
  endtask

  always @(posedge clk_core)
    core_cycle++;

  always @(posedge clk_fab)
    fab_cycle++;

  // Clock generators with a random phase between the domains
  real core_high;
  real fab_high;
  real pass_high;
  real core_phase;
  real fab_phase;
  real pass_phase;

  initial begin
    real value;
    if ($value$plusargs("test=%s", test_name))
      ;
    if ($value$plusargs("seed=%d", seed))
      ;
    if ($value$plusargs("cases=%s", case_folder))
      ;
    if ($value$plusargs("period_ns=%f", value))
      core_period = value;
    if ($value$plusargs("watchdog_us=%f", value))
      watchdog_us = value;
    void'($urandom(seed));
    core_high = $floor(core_period * 500.0) / 1000.0;
    fab_high = fab_period / 2.0;
    pass_high = pass_period / 2.0;
    core_phase = ($urandom % 1000) * core_period / 1000.0;
    fab_phase = ($urandom % 1000) * fab_period / 1000.0;
    pass_phase = ($urandom % 1000) * pass_period / 1000.0;
    axi.settle = 0.3 * core_period;
    ahb.settle = 0.3 * fab_period;
    fork
      begin
        #(core_phase);
        forever begin
          clk_core = 1'b1;
          #(core_high);
          clk_core = 1'b0;
          #(core_period - core_high);
        end
      end
      begin
        #(fab_phase);
        forever begin
          clk_fab = 1'b1;
          #(fab_high);
          clk_fab = 1'b0;
          #(fab_period - fab_high);
        end
      end
      begin
        #(pass_phase);
        forever begin
          clk_pass = 1'b1;
          #(pass_high);
          clk_pass = 1'b0;
          #(pass_period - pass_high);
        end
      end
    join_none
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_us * 1000.0);
    $display("%t FAIL [%s] watchdog: no verdict after %0.1f us", $realtime, test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  //--------------------------------------------------------------------------
  // Ports that must stay quiet in reset

  always @(negedge clk_core) begin
    if (checks_on && core_reset_model.in_reset) begin
      if ({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid} !== 5'b0)
        fail($sformatf("AXI4 ready or valid high while the core is in reset (aw %b w %b ar %b b %b r %b)",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  end

  //--------------------------------------------------------------------------
  // Memory model: the scratchpad and instruction SRAM contents the bench expects

  logic [7:0]  model_dmem [DMEM_BYTES];
  logic [7:0]  model_imem [IMEM_BYTES];
  bit          dma_allowed [DMEM_BYTES];
  bit          dma_touched [DMEM_BYTES];
  bit          model_known [DMEM_BYTES];
  bit          imem_known [IMEM_BYTES];

  initial begin
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++) begin
      dma_allowed[byte_index] = 0;
      dma_touched[byte_index] = 0;
      model_known[byte_index] = 0;
    end
    for (int byte_index = 0; byte_index < IMEM_BYTES; byte_index++)
      imem_known[byte_index] = 0;
  end

  function automatic bit in_imem(input logic [31:0] address);
    return address >= IMEM_BASE && address < IMEM_BASE + IMEM_BYTES;
  endfunction

  function automatic bit in_dmem(input logic [31:0] address);
    return address >= DMEM_BASE && address < DMEM_BASE + DMEM_BYTES;
  endfunction

  // Address of beat n of a burst
  function automatic logic [31:0] beat_address(input logic [31:0] address, input int length,
                                               input int size, input logic [1:0] burst, input int beat);
    int unsigned bytes;
    int unsigned total;
    logic [31:0] aligned;
    logic [31:0] lower;
    logic [31:0] result;
    bytes = 1 << size;
    aligned = address & ~(bytes - 1);
    if (burst == BURST_FIXED || beat == 0)
      return address;
    if (burst == BURST_WRAP) begin
      total = bytes * (length + 1);
      lower = address & ~(total - 1);
      result = aligned + beat * bytes;
      if (result >= lower + total)
        result = result - total;
      return result;
    end
    return aligned + beat * bytes;
  endfunction

  // Byte lanes that carry data in a beat at this address
  function automatic logic [15:0] beat_lanes(input logic [31:0] address, input int size);
    int unsigned bytes;
    int unsigned first;
    int unsigned last;
    logic [15:0] lanes;
    bytes = 1 << size;
    first = address % 16;
    last = ((address & ~(bytes - 1)) % 16) + bytes - 1;
    lanes = '0;
    for (int lane = 0; lane < 16; lane++)
      if (lane >= first && lane <= last)
        lanes[lane] = 1'b1;
    return lanes;
  endfunction

  task automatic model_write_byte(input logic [31:0] address, input logic [7:0] value);
    if (in_dmem(address)) begin
      model_dmem[address - DMEM_BASE] = value;
      model_known[address - DMEM_BASE] = 1;
      dma_touched[address - DMEM_BASE] = 1;
    end else if (in_imem(address)) begin
      model_imem[address - IMEM_BASE] = value;
      imem_known[address - IMEM_BASE] = 1;
    end
  endtask

  function automatic logic [7:0] model_read_byte(input logic [31:0] address);
    if (in_dmem(address))
      return model_dmem[address - DMEM_BASE];
    if (in_imem(address))
      return model_imem[address - IMEM_BASE];
    return 8'h00;
  endfunction

  //--------------------------------------------------------------------------
  // DMA tasks

  logic [3:0] next_id = 0;

  // Write a burst of random or given data and update the model
  typedef struct {
    logic [31:0] address;
    int          length;
    int          size;
    logic [1:0]  burst;
    bit          random_strobes;
    bit          stray_strobes;
    bit          use_model_data;
    bit          check;
    bit          dump;
  } dma_request_t;

  // One server per channel runs every burst, so that the burst code stands once in the bench
  dma_request_t write_requests [$];
  dma_request_t read_requests [$];
  int unsigned  writes_posted = 0;
  int unsigned  writes_served = 0;
  int unsigned  reads_posted = 0;
  int unsigned  reads_served = 0;
  logic [1:0]   write_responses [int unsigned];
  bit           write_cut [int unsigned];
  bit           read_cut [int unsigned];
  bit           last_write_cut;
  bit           last_read_cut;
  logic [7:0]   dump_bytes [DMEM_BYTES];

  task automatic dma_burst_write(input logic [31:0] address, input int length, input int size,
                                 input logic [1:0] burst, input bit random_strobes,
                                 input bit use_model_data, output logic [1:0] response);
    dma_request_t request;
    request.address = address;
    request.length = length;
    request.size = size;
    request.burst = burst;
    request.random_strobes = random_strobes;
    request.stray_strobes = 0;
    request.use_model_data = use_model_data;
    request.check = 1;
    request.dump = 0;
    post_write(request, response);
  endtask

  // Write a burst that strobes every byte of the bus, of which only the beat's own lanes may land
  task automatic dma_stray_write(input logic [31:0] address, input int length, input int size,
                                 input logic [1:0] burst, output logic [1:0] response);
    dma_request_t request;
    request.address = address;
    request.length = length;
    request.size = size;
    request.burst = burst;
    request.random_strobes = 0;
    request.stray_strobes = 1;
    request.use_model_data = 0;
    request.check = 1;
    request.dump = 0;
    post_write(request, response);
  endtask

  task automatic post_write(input dma_request_t request, output logic [1:0] response);
    int unsigned ticket;
    ticket = writes_posted;
    writes_posted++;
    write_requests.push_back(request);
    while (writes_served <= ticket)
      @(negedge clk_core);
    response = write_responses[ticket];
    last_write_cut = write_cut[ticket];
    write_responses.delete(ticket);
    write_cut.delete(ticket);
  endtask

  // Read a burst, comparing every carried byte that the model knows, or keeping it for a dump
  task automatic dma_burst_read(input logic [31:0] address, input int length, input int size,
                                input logic [1:0] burst, input bit check);
    dma_request_t request;
    int unsigned ticket;
    request.address = address;
    request.length = length;
    request.size = size;
    request.burst = burst;
    request.random_strobes = 0;
    request.stray_strobes = 0;
    request.use_model_data = 0;
    request.check = check;
    request.dump = !check;
    ticket = reads_posted;
    reads_posted++;
    read_requests.push_back(request);
    while (reads_served <= ticket)
      @(negedge clk_core);
    last_read_cut = read_cut[ticket];
    read_cut.delete(ticket);
  endtask

  // Write server
  initial begin
    dma_request_t request;
    logic [31:0] beat_addr;
    logic [15:0] lanes;
    logic [15:0] strobe;
    logic [127:0] data;
    logic [3:0] id;
    logic [1:0] response;
    bit decode_error;
    logic [31:0] lane_addr;
    forever begin
      while (write_requests.size() == 0)
        @(negedge clk_core);
      request = write_requests.pop_front();
      decode_error = !(in_imem(request.address) || in_dmem(request.address));
      id = next_id;
      next_id = next_id + 1;
      for (int beat = 0; beat <= request.length; beat++) begin
        beat_addr = beat_address(request.address, request.length, request.size, request.burst, beat);
        lanes = beat_lanes(beat_addr, request.size);
        strobe = lanes;
        if (request.random_strobes)
          strobe = lanes & 16'($urandom);
        if (request.stray_strobes)
          strobe = 16'hFFFF;
        for (int lane = 0; lane < 16; lane++) begin
          lane_addr = (beat_addr & ~32'hF) + lane;
          if (request.use_model_data)
            data[8 * lane +: 8] = model_read_byte(lane_addr);
          else
            data[8 * lane +: 8] = 8'($urandom);
          if (strobe[lane] && in_dmem(lane_addr) && !dma_allowed[lane_addr - DMEM_BASE])
            strobe[lane] = 1'b0;
        end
        axi.write_data[beat] = data;
        axi.write_strobe[beat] = strobe;
      end
      axi.write_burst(id, request.address, 8'(request.length), 3'(request.size), request.burst, response);
      if (axi.write_aborted) begin
        // Bytes of a burst cut off by a reset may or may not have landed
        for (int beat = 0; beat <= request.length; beat++) begin
          beat_addr = beat_address(request.address, request.length, request.size, request.burst, beat);
          for (int lane = 0; lane < 16; lane++)
            if (axi.write_strobe[beat][lane] && in_dmem((beat_addr & ~32'hF) + lane))
              model_known[(beat_addr & ~32'hF) + lane - DMEM_BASE] = 0;
        end
      end else begin
        if (decode_error && response !== RESP_DECERR)
          fail($sformatf("write at %h answered %b, expected DECERR", request.address, response));
        if (!decode_error && response !== RESP_OKAY)
          fail($sformatf("write at %h answered %b, expected OKAY", request.address, response));
        if (!decode_error) begin
          for (int beat = 0; beat <= request.length; beat++) begin
            beat_addr = beat_address(request.address, request.length, request.size, request.burst, beat);
            lanes = beat_lanes(beat_addr, request.size);
            for (int lane = 0; lane < 16; lane++)
              if (axi.write_strobe[beat][lane] && lanes[lane])
                model_write_byte((beat_addr & ~32'hF) + lane, axi.write_data[beat][8 * lane +: 8]);
          end
        end
      end
      write_responses[writes_served] = response;
      write_cut[writes_served] = axi.write_aborted;
      writes_served++;
    end
  end

  // Read server
  initial begin
    dma_request_t request;
    logic [31:0] beat_addr;
    logic [15:0] lanes;
    logic [3:0] id;
    logic [1:0] response;
    logic [31:0] lane_addr;
    logic [7:0] seen;
    logic [7:0] wanted;
    bit decode_error;
    int bad;
    forever begin
      while (read_requests.size() == 0)
        @(negedge clk_core);
      request = read_requests.pop_front();
      decode_error = !(in_imem(request.address) || in_dmem(request.address));
      id = next_id;
      next_id = next_id + 1;
      axi.read_burst(id, request.address, 8'(request.length), 3'(request.size), request.burst, response);
      bad = 0;
      if (!axi.read_aborted && request.dump) begin
        for (int beat = 0; beat <= request.length; beat++)
          for (int lane = 0; lane < 16; lane++)
            dump_bytes[(request.address - DMEM_BASE + 16 * beat + lane) % DMEM_BYTES] = axi.read_data[beat][8 * lane +: 8];
      end
      if (!axi.read_aborted && request.check) begin
        for (int beat = 0; beat <= request.length; beat++) begin
          if (decode_error && axi.read_resp[beat] !== RESP_DECERR)
            fail($sformatf("read at %h beat %0d answered %b, expected DECERR", request.address, beat, axi.read_resp[beat]));
          if (!decode_error && axi.read_resp[beat] !== RESP_OKAY)
            fail($sformatf("read at %h beat %0d answered %b, expected OKAY", request.address, beat, axi.read_resp[beat]));
          beat_addr = beat_address(request.address, request.length, request.size, request.burst, beat);
          lanes = beat_lanes(beat_addr, request.size);
          for (int lane = 0; lane < 16; lane++) begin
            lane_addr = (beat_addr & ~32'hF) + lane;
            if (!lanes[lane])
              continue;
            if (in_dmem(lane_addr) && !model_known[lane_addr - DMEM_BASE])
              continue;
            if (in_imem(lane_addr) && !imem_known[lane_addr - IMEM_BASE])
              continue;
            if (!decode_error && !in_imem(lane_addr) && !in_dmem(lane_addr))
              continue;
            seen = axi.read_data[beat][8 * lane +: 8];
            wanted = decode_error ? 8'h00 : model_read_byte(lane_addr);
            if (seen !== wanted) begin
              bad++;
              if (bad <= 4)
                fail($sformatf("read at %h beat %0d byte %h: %h, expected %h", request.address, beat, lane_addr, seen, wanted));
            end
          end
        end
      end
      read_cut[reads_served] = axi.read_aborted;
      reads_served++;
    end
  end

  // Whole-image transfers in bursts of random length
  task automatic dma_fill(input logic [31:0] base, input int bytes, input bit vary);
    logic [1:0] response;
    int offset;
    int beats;
    offset = 0;
    while (offset < bytes) begin
      beats = vary ? 1 + $urandom % 16 : 16;
      if (offset + 16 * beats > bytes)
        beats = (bytes - offset) / 16;
      dma_burst_write(base + offset, beats - 1, 4, BURST_INCR, 0, 1, response);
      offset += 16 * beats;
    end
  endtask

  task automatic dma_dump(input logic [31:0] base, input int bytes, input bit vary);
    int offset;
    int beats;
    offset = 0;
    while (offset < bytes) begin
      beats = vary ? 1 + $urandom % 16 : 16;
      if (offset + 16 * beats > bytes)
        beats = (bytes - offset) / 16;
      dma_burst_read(base + offset, beats - 1, 4, BURST_INCR, 0);
      offset += 16 * beats;
    end
  endtask


  // Random traffic inside the bytes that dma_allowed marks
  bit stop_traffic = 0;
  int unsigned traffic_bursts = 0;

  task automatic dma_random_burst(input int lower, input int upper, input bit imem_space);
    logic [1:0] response;
    logic [1:0] burst;
    int size;
    int length;
    int span;
    logic [31:0] address;
    int choice;
    choice = $urandom % 8;
    size = (choice < 5) ? 4 : $urandom % 5;
    burst = (choice == 5) ? BURST_WRAP : (choice == 6) ? BURST_FIXED : BURST_INCR;
    if (burst == BURST_WRAP)
      length = (2 << ($urandom % 4)) - 1;
    else
      length = $urandom % 8;
    span = (length + 1) << size;
    address = lower + ($urandom % (upper - lower));
    address = address & ~((1 << size) - 1);
    if (burst == BURST_WRAP) begin
      if (address + span > upper)
        address = upper - span;
    end else if (burst == BURST_INCR) begin
      if ($urandom % 4 == 0 && size > 0)
        address = address + $urandom % (1 << size);
      if (address + span + 16 > upper)
        address = lower + ($urandom % 16);
      if ((address & 32'hFFF) + span > 32'h1000)
        address = address & ~32'hFFF;
    end
    address = address + (imem_space ? IMEM_BASE : DMEM_BASE);
    if ($urandom % 2)
      dma_burst_write(address, length, size, burst, $urandom % 2, 0, response);
    else
      dma_burst_read(address, length, size, burst, 1);
    traffic_bursts++;
  endtask

  task automatic dma_traffic(input int lower, input int upper, input bit imem_space);
    while (!stop_traffic) begin
      dma_random_burst(lower, upper, imem_space);
      if ($urandom % 4 == 0)
        core_cycles($urandom % 8);
    end
  endtask

  //--------------------------------------------------------------------------
  // CSR access

  logic [31:0] csr_base = 32'h0000_0000;

  task automatic csr_write(input logic [31:0] offset, input logic [31:0] data);
    logic error;
    ahb.write(csr_base + offset, data, error);
    if (error !== 1'b0)
      fail($sformatf("CSR write %h <= %h answered ERROR", offset, data));
  endtask

  task automatic csr_read(input logic [31:0] offset, output logic [31:0] data);
    logic error;
    ahb.read(csr_base + offset, data, error);
    if (error !== 1'b0)
      fail($sformatf("CSR read %h answered ERROR", offset));
    if ($isunknown(data))
      fail($sformatf("CSR read %h returned %h", offset, data));
  endtask

  task automatic csr_expect(input logic [31:0] offset, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    csr_read(offset, data);
    if (data !== wanted)
      fail($sformatf("%s: CSR %h reads %h, expected %h", what, offset, data, wanted));
  endtask

  //--------------------------------------------------------------------------
  // Test programs

  logic [63:0] case_imem [1024];
  logic [63:0] case_dmem [2048];
  logic [31:0] case_start [4];
  logic [63:0] case_expect [2048];
  logic [3:0]  case_threads;
  int          case_imem_words;
  longint unsigned run_start_cycle;
  longint unsigned run_end_cycle;
  bit          compare_measure = 1;

  task automatic read_case(input string name);
    string path;
    for (int word = 0; word < 1024; word++)
      case_imem[word] = '0;
    for (int word = 0; word < 2048; word++) begin
      case_dmem[word] = '0;
      case_expect[word] = '0;
    end
    for (int thread = 0; thread < 4; thread++)
      case_start[thread] = 32'hFFFF_FFFF;
    path = {case_folder, "/", name};
    $readmemh({path, ".imem.hex"}, case_imem);
    $readmemh({path, ".dmem.hex"}, case_dmem);
    $readmemh({path, ".start.hex"}, case_start);
    $readmemh({path, ".expect.hex"}, case_expect);
    case_threads = '0;
    for (int thread = 0; thread < 4; thread++)
      if (case_start[thread] !== 32'hFFFF_FFFF)
        case_threads[thread] = 1'b1;
    case_imem_words = 0;
    for (int word = 0; word < 1024; word++)
      if (case_imem[word] !== '0)
        case_imem_words = word + 1;
    if (case_threads == '0)
      fail($sformatf("case %s starts no thread (missing files?)", name));
  endtask

  // Put a case's images into the model and load them by DMA
  task automatic load_case_work(input string name, input bit vary);
    int imem_bytes;
    read_case(name);
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++) begin
      model_dmem[byte_index] = case_dmem[byte_index / 8][8 * (byte_index % 8) +: 8];
      model_known[byte_index] = 1;
      dma_allowed[byte_index] = 1;
      dma_touched[byte_index] = 0;
    end
    imem_bytes = ((case_imem_words * 8 + 255) / 256) * 256;
    if (imem_bytes > IMEM_BYTES)
      imem_bytes = IMEM_BYTES;
    for (int byte_index = 0; byte_index < IMEM_BYTES; byte_index++) begin
      model_imem[byte_index] = case_imem[byte_index / 8][8 * (byte_index % 8) +: 8];
      imem_known[byte_index] = byte_index < imem_bytes;
    end
    dma_fill(IMEM_BASE, imem_bytes, vary);
    dma_fill(DMEM_BASE, DMEM_BYTES, vary);
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++) begin
      dma_allowed[byte_index] = 0;
      dma_touched[byte_index] = 0;
    end
    progress($sformatf("case %s loaded (%0d instruction words, threads %b)", name, case_imem_words, case_threads));
  endtask

  // Start the case's threads and wait for all of them to halt
  task automatic start_case_work();
    for (int thread = 0; thread < 4; thread++)
      if (case_threads[thread])
        csr_write(CSR_START_PC + 4 * thread, case_start[thread]);
    csr_write(CSR_IRQ_STATUS, 32'hF);
    csr_write(CSR_IRQ_EN, {28'b0, case_threads});
    irq_monitor.expect_low = 0;
    csr_write(CSR_CTRL, {28'b0, case_threads});
    run_start_cycle = core_cycle;
  endtask

  task automatic wait_halts_work(input logic [3:0] threads, input int limit_cycles);
    logic [3:0] halted;
    logic [31:0] status;
    longint unsigned deadline;
    halted = '0;
    deadline = core_cycle + limit_cycles;
    while (halted != threads) begin
      while (irq !== 1'b1 && core_cycle < deadline)
        core_cycles(1);
      if (core_cycle >= deadline) begin
        fail($sformatf("threads %b halted, %b expected within %0d cycles", halted, threads, limit_cycles));
        return;
      end
      // Read the rise after the monitor has counted it, since both wake at this negedge
      @(posedge clk_core);
      run_end_cycle = irq_monitor.last_rise_cycle;
      csr_read(CSR_IRQ_STATUS, status);
      if ((status[3:0] & ~threads) != 0)
        fail($sformatf("IRQ_STATUS %h shows a thread that was not started", status));
      if (status[3:0] == 0)
        fail("irq high with IRQ_STATUS clear");
      halted = halted | (status[3:0] & threads);
      csr_write(CSR_IRQ_STATUS, status);
    end
  endtask

  // Read the whole scratchpad back and compare with the expected image
  task automatic check_case_work(input string name);
    logic [7:0] wanted;
    int bad;
    int word_bad;
    logic [31:0] status;
    csr_read(CSR_STATUS, status);
    for (int poll = 0; poll < 20 && status[4] !== 1'b1; poll++)
      csr_read(CSR_STATUS, status);
    if (status[3:0] !== 4'b0 || status[4] !== 1'b1)
      fail($sformatf("STATUS %h after every halt, expected idle and none running", status));
    dma_dump(DMEM_BASE, DMEM_BYTES, 1);
    bad = 0;
    for (int word = 0; word < 2048; word++) begin
      word_bad = 0;
      if (!compare_measure && word * 8 >= MEASURE_BASE)
        continue;
      for (int lane = 0; lane < 8; lane++) begin
        wanted = dma_touched[8 * word + lane] ? model_dmem[8 * word + lane] : case_expect[word][8 * lane +: 8];
        if (dump_bytes[8 * word + lane] !== wanted)
          word_bad = 1;
      end
      if (word_bad) begin
        bad++;
        if (bad <= 8)
          fail($sformatf("case %s: scratchpad word %h (byte %h) is %h, expected %h", name, word, 8 * word,
                         {dump_bytes[8 * word + 7], dump_bytes[8 * word + 6], dump_bytes[8 * word + 5], dump_bytes[8 * word + 4],
                          dump_bytes[8 * word + 3], dump_bytes[8 * word + 2], dump_bytes[8 * word + 1], dump_bytes[8 * word]},
                         case_expect[word]));
      end
    end
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++) begin
      model_dmem[byte_index] = dump_bytes[byte_index];
      model_known[byte_index] = 1;
    end
    if (bad == 0)
      progress($sformatf("case %s: scratchpad matches the reference model", name));
    else
      fail($sformatf("case %s: %0d scratchpad words differ", name, bad));
  endtask

  task automatic run_case_work(input string name, input int limit_cycles);
    load_case_work(name, 1);
    start_case_work();
    wait_halts_work(case_threads, limit_cycles);
    progress($sformatf("case %s: threads halted after %0d cycles", name, run_end_cycle - run_start_cycle));
    check_case_work(name);
  endtask

  // Case server: the case steps stand once in the bench and callers queue for them
  typedef enum int {CASE_LOAD, CASE_START, CASE_WAIT, CASE_CHECK, CASE_RUN} case_step_t;

  typedef struct {
    case_step_t  step;
    string       name;
    int          limit;
    bit          vary;
    logic [3:0]  threads;
  } case_request_t;

  case_request_t case_requests [$];
  int unsigned   cases_posted = 0;
  int unsigned   cases_served = 0;

  task automatic case_step(input case_step_t step, input string name, input int limit, input bit vary,
                           input logic [3:0] threads);
    case_request_t request;
    int unsigned ticket;
    request.step = step;
    request.name = name;
    request.limit = limit;
    request.vary = vary;
    request.threads = threads;
    ticket = cases_posted;
    cases_posted++;
    case_requests.push_back(request);
    while (cases_served <= ticket)
      @(negedge clk_core);
  endtask

  task automatic load_case(input string name, input bit vary);
    case_step(CASE_LOAD, name, 0, vary, 0);
  endtask

  task automatic start_case();
    case_step(CASE_START, "", 0, 0, 0);
  endtask

  task automatic wait_halts(input logic [3:0] threads, input int limit_cycles);
    case_step(CASE_WAIT, "", limit_cycles, 0, threads);
  endtask

  task automatic check_case(input string name);
    case_step(CASE_CHECK, name, 0, 0, 0);
  endtask

  task automatic run_case(input string name, input int limit_cycles);
    case_step(CASE_RUN, name, limit_cycles, 0, 0);
  endtask

  initial begin
    case_request_t request;
    forever begin
      while (case_requests.size() == 0)
        @(negedge clk_core);
      request = case_requests.pop_front();
      case (request.step)
        CASE_LOAD: load_case_work(request.name, request.vary);
        CASE_START: start_case_work();
        CASE_WAIT: wait_halts_work(request.threads, request.limit);
        CASE_CHECK: check_case_work(request.name);
        default: run_case_work(request.name, request.limit);
      endcase
      cases_served++;
    end
  end

  // Word of the measurement area, read back by DMA
  function automatic logic [31:0] measured_word(input int offset);
    int address;
    address = MEASURE_BASE + offset;
    return {dump_bytes[address + 3], dump_bytes[address + 2], dump_bytes[address + 1], dump_bytes[address]};
  endfunction

  //--------------------------------------------------------------------------
  // Resets

  task automatic pulse_core_reset(input real length_ns);
    core_rst_n = 1'b0;
    #(length_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic pulse_fab_reset(input real length_ns);
    fab_rst_n = 1'b0;
    #(length_ns);
    fab_rst_n = 1'b1;
  endtask

  task automatic pulse_pass_reset(input real length_ns);
    pass_rst_n = 1'b0;
    #(length_ns);
    pass_rst_n = 1'b1;
  endtask

  task automatic wait_out_of_reset();
    while (core_reset_model.in_reset || fab_reset_model.in_reset || core_in_fab_model.in_reset)
      core_cycles(1);
    fab_cycles(2);
  endtask

  // Power-on reset from whatever state the flops start in
  task automatic power_on_reset();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    pass_rst_n = 1'b0;
    #(30.0 + ($urandom % 1000) / 100.0);
    case ($urandom % 3)
      0: begin
        core_rst_n = 1'b1;
        fab_cycles(1);
        fab_rst_n = 1'b1;
      end
      1: begin
        fab_rst_n = 1'b1;
        core_cycles(3);
        core_rst_n = 1'b1;
      end
      default: begin
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
      end
    endcase
    pass_rst_n = 1'b1;
    wait_out_of_reset();
    fab_cycles(4);
    checks_on = 1;
    progress("reset released");
  endtask

  //--------------------------------------------------------------------------
  // Case helpers

  // Number after a key in the case's one-line summary
  function automatic int info_count(input string name, input string key);
    int handle;
    string line;
    string word;
    int value;
    int position;
    handle = $fopen({case_folder, "/", name, ".info"}, "r");
    if (handle == 0)
      return -1;
    value = -1;
    while (!$feof(handle)) begin
      void'($fgets(line, handle));
      for (position = 0; position + key.len() < line.len(); position++)
        if (line.substr(position, position + key.len() - 1) == key && line[position + key.len()] == " ") begin
          word = line.substr(position + key.len() + 1, line.len() - 1);
          void'($sscanf(word, "%d", value));
        end
    end
    $fclose(handle);
    return value;
  endfunction

  // Let random DMA bursts run in the given scratchpad bytes while the threads work
  task automatic allow_dma(input int lower, input int upper);
    for (int byte_index = lower; byte_index < upper; byte_index++) begin
      dma_allowed[byte_index] = 1;
      model_known[byte_index] = 1;
    end
  endtask

  task automatic forget_program_bytes(input int lower, input int upper);
    for (int byte_index = lower; byte_index < upper; byte_index++)
      if (!dma_allowed[byte_index])
        model_known[byte_index] = 0;
  endtask

  task automatic run_with_traffic(input string name, input int lower, input int upper, input bit imem_traffic,
                                  input int limit_cycles);
    stop_traffic = 0;
    traffic_bursts = 0;
    fork
      dma_traffic(lower, upper, 0);
      if (imem_traffic)
        dma_traffic(IMEM_DMA_BASE, IMEM_BYTES, 1);
      begin
        start_case();
        wait_halts(case_threads, limit_cycles);
        stop_traffic = 1;
      end
    join
    progress($sformatf("case %s: threads halted after %0d cycles beside %0d DMA bursts", name,
                       run_end_cycle - run_start_cycle, traffic_bursts));
    check_case(name);
  endtask

  task automatic check_perf_groups(input string name);
    logic [31:0] groups;
    logic [31:0] window;
    int dots;
    dots = info_count(name, "mdot");
    csr_read(CSR_PERF_GROUPS, groups);
    csr_read(CSR_PERF_WINDOW, window);
    if (dots < 0)
      fail($sformatf("case %s has no mdot count in its summary", name));
    else if (groups !== 32'(dots * aida_pkg::ROW_GROUPS))
      fail($sformatf("case %s: PERF_GROUPS %0d, expected %0d for %0d mdot", name, groups,
                     dots * aida_pkg::ROW_GROUPS, dots));
    if (dots > 0 && (window == 0 || window > run_end_cycle - run_start_cycle))
      fail($sformatf("case %s: PERF_WINDOW %0d outside 1..%0d", name, window, run_end_cycle - run_start_cycle));
    progress($sformatf("case %s: PERF_GROUPS %0d, PERF_WINDOW %0d", name, groups, window));
  endtask

  //--------------------------------------------------------------------------
  // RV32IM programs

  task automatic test_rv32();
    run_case("rv32_alu", 40000);
    run_case("rv32_muldiv", 40000);
    run_case("rv32_mem", 40000);
    run_case("rv32_ctrl", 40000);
  endtask

  //--------------------------------------------------------------------------
  // Matrix operations

  task automatic test_matrix();
    logic [31:0] cycles;
    string names [6] = '{"matrix_int8", "matrix_int16", "matrix_hazard", "matrix_acc", "matrix_forward", "move_raw"};
    foreach (names[index]) begin
      load_case(names[index], 1);
      csr_write(CSR_PERF_CTRL, 32'h1);
      start_case();
      wait_halts(case_threads, 60000);
      progress($sformatf("case %s: threads halted after %0d cycles", names[index], run_end_cycle - run_start_cycle));
      check_case(names[index]);
      check_perf_groups(names[index]);
    end

    // Each thread in turn times a load and four operations that wait for it
    compare_measure = 0;
    run_case("matrix_queue", 60000);
    compare_measure = 1;
    for (int thread = 0; thread < 4; thread++) begin
      cycles = measured_word(4 * thread);
      progress($sformatf("case matrix_queue: thread %0d decoded a load and four waiting operations in %0d cycles",
                         thread, cycles));
      if (cycles > QUEUE_WINDOW_CYCLES)
        fail($sformatf("thread %0d took %0d cycles to decode a load and four waiting operations, at most %0d",
                       thread, cycles, QUEUE_WINDOW_CYCLES));
    end
  endtask

  //--------------------------------------------------------------------------
  // Strided loads and stores, ordering against scalar accesses, store rate

  typedef struct {
    string label;
    real   limit;
  } rate_case_t;

  task automatic test_strided();
    run_case("strided_align", 60000);
    run_case("strided_order", 60000);
    run_case("strided_busy", 60000);
    run_case("strided_spare", 20000);
  endtask

  // Strided rates from the cycle counts that the program stores for one and for five operations of each case.
  // The margin is one cycle over the four extra operations, since their difference is exact.
  task automatic test_store_rate();
    rate_case_t rates [11];
    real per_row;
    int single;
    int several;
    rates[0] = '{"store_cycles_per_row_aligned", 1.0};
    rates[1] = '{"store_cycles_per_row_contiguous_unaligned", 1.0};
    rates[2] = '{"store_cycles_per_row_pitch64_unaligned", 2.0};
    rates[3] = '{"store_cycles_per_row_pitch55_unaligned", 1.0};
    rates[4] = '{"store_cycles_per_row_pitch_minus54_unaligned", 1.0};
    rates[5] = '{"store_cycles_per_row_pitch12_overlapping", 1.0};
    rates[6] = '{"store_cycles_per_row_pitch48_unaligned", 1.25};
    rates[7] = '{"load_cycles_per_row_aligned", 1.0};
    rates[8] = '{"load_cycles_per_row_pitch33_unaligned", 1.0};
    rates[9] = '{"load_cycles_per_row_pitch_minus40_unaligned", 1.0};
    rates[10] = '{"load_cycles_per_row_pitch0_unaligned", 1.0};
    compare_measure = 0;
    run_case("store_rate", 60000);
    compare_measure = 1;
    foreach (rates[index]) begin
      single = measured_word(8 * index);
      several = measured_word(8 * index + 4);
      per_row = real'(several - single) / 32.0;
      $display("FIGURE %s %0.3f", rates[index].label, per_row);
      if (single <= 0 || several <= single || per_row > rates[index].limit + 1.0 / 32.0)
        fail($sformatf("%s: %0d cycles for one operation, %0d for five, %0.3f per row against %0.2f",
                       rates[index].label, single, several, per_row, rates[index].limit));
    end
  endtask

  //--------------------------------------------------------------------------
  // DMA: burst types, decode errors, traffic beside the threads

  task automatic test_dma();
    logic [1:0] response;
    int slot;
    logic [31:0] outside [7] = '{32'h0000_2000, 32'h0000_FF00, 32'h0001_4000, 32'h0002_0000,
                                  32'h0003_0010, 32'h8000_0000, 32'hFFFF_FF00};

    // Every burst type over both memories
    load_case("dma_traffic", 0);
    allow_dma(0, DMEM_BYTES);
    progress("random bursts over the scratchpad");
    axi.write_gap_percent = 20;
    axi.read_stall_percent = 20;
    axi.response_delay_max = 3;
    axi.data_lead_percent = 30;
    repeat (300)
      dma_random_burst(0, DMEM_BYTES, 0);
    progress("random bursts over the instruction SRAM");
    repeat (80)
      dma_random_burst(0, IMEM_BYTES, 1);
    dma_burst_read(IMEM_BASE, 255, 4, BURST_INCR, 1);
    dma_burst_read(IMEM_BASE + 32'h1000, 255, 4, BURST_INCR, 1);

    // Long bursts and every size at every offset
    progress("narrow and long bursts");
    for (int size = 0; size <= 4; size++)
      for (int offset = 0; offset < 16; offset += (1 << size)) begin
        dma_burst_write(DMEM_BASE + 32'h0800 + 32 * offset, 3, size, BURST_INCR, 0, 0, response);
        dma_burst_read(DMEM_BASE + 32'h0800 + 32 * offset, 3, size, BURST_INCR, 1);
        dma_burst_write(DMEM_BASE + 32'h0A00 + 64 * offset, 7, size, BURST_WRAP, 1, 0, response);
        dma_burst_read(DMEM_BASE + 32'h0A00 + 64 * offset + (1 << size), 7, size, BURST_WRAP, 1);
        dma_burst_write(DMEM_BASE + 32'h0E00 + offset, 5, size, BURST_FIXED, 1, 0, response);
        dma_burst_read(DMEM_BASE + 32'h0E00 + offset, 2, size, BURST_FIXED, 1);
      end
    dma_burst_write(DMEM_BASE + 32'h2000, 255, 4, BURST_INCR, 1, 0, response);
    dma_burst_read(DMEM_BASE + 32'h2000, 255, 4, BURST_INCR, 1);

    // Strobe every byte of the bus in narrow beats. Each burst has a 32-byte slot of its own, and no
    // later beat covers the bytes beside a beat's lanes, so a stray write stays visible.
    progress("narrow bursts with strobes on every byte of the bus");
    slot = 0;
    for (int size = 0; size <= 3; size++)
      for (int offset = 0; offset < 16; offset += (1 << size)) begin
        dma_stray_write(DMEM_BASE + 32'h1000 + 32 * slot + offset, 1, size, BURST_INCR, response);
        dma_stray_write(DMEM_BASE + 32'h1400 + 32 * slot + offset, 1, size, BURST_FIXED, response);
        dma_stray_write(DMEM_BASE + 32'h1800 + 32 * slot + ((offset + (1 << size)) % (4 << size)), 3, size,
                        BURST_WRAP, response);
        slot++;
      end
    dma_burst_read(DMEM_BASE + 32'h1000, 191, 4, BURST_INCR, 1);
    dma_burst_write(DMEM_BASE + 32'h3000, 15, 4, BURST_WRAP, 0, 0, response);
    dma_burst_read(DMEM_BASE + 32'h3070, 15, 4, BURST_WRAP, 1);

    // Addresses outside the map answer DECERR and change nothing
    progress("decode errors");
    foreach (outside[index]) begin
      dma_burst_write(outside[index], 3, 4, BURST_INCR, 0, 0, response);
      dma_burst_read(outside[index], 3, 4, BURST_INCR, 1);
      dma_burst_write(outside[index] + 4, 0, 2, BURST_INCR, 0, 0, response);
      dma_burst_read(outside[index] + 4, 0, 2, BURST_FIXED, 1);
    end
    dma_burst_read(DMEM_BASE, 63, 4, BURST_INCR, 1);
    dma_burst_read(IMEM_BASE, 63, 4, BURST_INCR, 1);
    dma_burst_read(DMEM_BASE + 32'h3FC0, 3, 4, BURST_INCR, 1);

    // Threads storing and loading their own data beside DMA traffic
    load_case("dma_threads", 1);
    allow_dma(DMA_BASE, DMA_LIMIT);
    forget_program_bytes(0, DMA_BASE);
    run_with_traffic("dma_threads", DMA_BASE, DMA_LIMIT, 1, 80000);

    // Partial writes from threads and DMA on the same words
    load_case("dma_race", 1);
    race_bytes();
    forget_program_bytes(16'h2000, 16'h2C00);
    run_with_traffic("dma_race", 16'h2000, 16'h2C00, 0, 80000);

    // Wait bound on the AXI4 channels
    $display("FIGURE axi_max_wait_cycles %0d", axi.max_wait_cycles);
    if (axi.max_wait_cycles > AXI_WAIT_BOUND)
      fail($sformatf("an AXI4 beat waited %0d cycles, bound %0d", axi.max_wait_cycles, AXI_WAIT_BOUND));
  endtask

  // Bytes of dma_race that the threads leave to DMA
  task automatic race_bytes();
    // Scalar area: threads own bytes 0 to 3 of each word at 0x2000, DMA bytes 4 to 7
    for (int word = 16'h2000; word < 16'h2100; word += 8)
      allow_dma(word + 4, word + 8);
    // Thread 3 owns bytes 4 to 7 of each word at 0x2100, DMA bytes 0 to 3
    for (int word = 16'h2100; word < 16'h2200; word += 8)
      allow_dma(word, word + 4);
    // Pitch-64 store of 32 bytes at 0x2403: DMA takes the rest of each 64-byte block
    for (int row = 0; row < 8; row++) begin
      allow_dma(16'h2400 + 64 * row, 16'h2403 + 64 * row);
      allow_dma(16'h2423 + 64 * row, 16'h2440 + 64 * row);
    end
    // Contiguous store of 256 bytes at 0x2805
    allow_dma(16'h2800, 16'h2805);
    allow_dma(16'h2905, 16'h2A00);
  endtask

  //--------------------------------------------------------------------------
  // CSR map and interrupt

  task automatic test_csr_irq();
    logic [31:0] data;
    logic [31:0] status;
    logic error;
    int unsigned tickets [8];
    logic [3:0] remaining;
    logic [31:0] patterns [4] = '{32'h0000_1FFC, 32'h0000_0AA8, 32'h0000_1554, 32'h0000_0004};
    logic [31:0] unused_offsets [8] = '{32'h14, 32'h18, 32'h1C, 32'h3C, 32'h40, 32'h80, 32'hC4, 32'hFC};

    progress("reset values");
    csr_expect(CSR_ID, ID_VALUE, "ID");
    csr_expect(CSR_CTRL, 0, "CTRL");
    csr_expect(CSR_STATUS, 32'h10, "STATUS");
    csr_expect(CSR_IRQ_EN, 0, "IRQ_EN");
    csr_expect(CSR_IRQ_STATUS, 0, "IRQ_STATUS");
    for (int thread = 0; thread < 4; thread++)
      csr_expect(CSR_START_PC + 4 * thread, 0, "START_PC");
    csr_expect(CSR_PERF_GROUPS, 0, "PERF_GROUPS");
    csr_expect(CSR_PERF_WINDOW, 0, "PERF_WINDOW");

    progress("register read and write");
    foreach (patterns[index])
      for (int thread = 0; thread < 4; thread++) begin
        csr_write(CSR_START_PC + 4 * thread, patterns[index] ^ (thread << 2));
        csr_expect(CSR_START_PC + 4 * thread, patterns[index] ^ (thread << 2), "START_PC");
      end
    csr_write(CSR_IRQ_EN, 32'hFFFF_FFFF);
    csr_expect(CSR_IRQ_EN, 32'hF, "IRQ_EN");
    csr_write(CSR_IRQ_EN, 32'h5);
    csr_expect(CSR_IRQ_EN, 32'h5, "IRQ_EN");
    csr_write(CSR_IRQ_EN, 32'hA);
    csr_expect(CSR_IRQ_EN, 32'hA, "IRQ_EN");
    csr_write(CSR_IRQ_EN, 32'h0);
    csr_write(CSR_IRQ_STATUS, 32'hFFFF_FFFF);
    csr_expect(CSR_IRQ_STATUS, 0, "IRQ_STATUS");
    csr_write(CSR_ID, 32'h0);
    csr_expect(CSR_ID, ID_VALUE, "ID after a write");
    csr_write(CSR_STATUS, 32'hFFFF_FFFF);
    csr_expect(CSR_STATUS, 32'h10, "STATUS after a write");
    csr_write(CSR_CTRL, 32'h0);
    csr_expect(CSR_CTRL, 0, "CTRL");
    csr_write(CSR_PERF_CTRL, 32'h0);
    csr_expect(CSR_PERF_CTRL, 0, "PERF_CTRL");

    progress("unused offsets");
    for (int thread = 0; thread < 4; thread++)
      csr_write(CSR_START_PC + 4 * thread, 32'h100 * (thread + 1));
    foreach (unused_offsets[index]) begin
      csr_write(unused_offsets[index], 32'hFFFF_FFFF);
      csr_expect(unused_offsets[index], 0, "unused offset");
    end
    for (int thread = 0; thread < 4; thread++)
      csr_expect(CSR_START_PC + 4 * thread, 32'h100 * (thread + 1), "START_PC after unused writes");
    csr_expect(CSR_IRQ_EN, 0, "IRQ_EN after unused writes");

    progress("transfers to another slave and back-to-back transfers");
    ahb.selected_idle_percent = 30;
    ahb.post(1, csr_base + CSR_START_PC, 32'hBAD0, 0, 0, tickets[0]);
    ahb.post(1, csr_base + CSR_IRQ_EN, 32'hF, 0, 0, tickets[1]);
    ahb.post(1, csr_base + CSR_START_PC + 4, 32'h0444, 1, 0, tickets[2]);
    ahb.post(0, csr_base + CSR_START_PC + 4, 0, 1, 0, tickets[3]);
    ahb.post(1, csr_base + CSR_START_PC + 8, 32'h0888, 1, 0, tickets[4]);
    ahb.post(0, csr_base + CSR_START_PC, 0, 1, 0, tickets[5]);
    ahb.post(0, csr_base + CSR_START_PC + 8, 0, 1, 0, tickets[6]);
    ahb.post(0, csr_base + CSR_ID, 0, 1, 1, tickets[7]);
    ahb.drain();
    for (int index = 0; index < 8; index++)
      if (ahb.result_error[tickets[index]] !== 1'b0)
        fail($sformatf("back-to-back transfer %0d answered ERROR", index));
    if (ahb.result_data[tickets[3]] !== 32'h0444 || ahb.result_data[tickets[5]] !== 32'h0100
        || ahb.result_data[tickets[6]] !== 32'h0888 || ahb.result_data[tickets[7]] !== ID_VALUE)
      fail($sformatf("back-to-back reads %h %h %h %h", ahb.result_data[tickets[3]], ahb.result_data[tickets[5]],
                     ahb.result_data[tickets[6]], ahb.result_data[tickets[7]]));
    csr_expect(CSR_IRQ_EN, 0, "IRQ_EN after a transfer to another slave");

    progress("a burst with SEQ and BUSY beats");
    ahb.post(1, csr_base + CSR_START_PC, 32'h0000_0120, 1, 0, tickets[0]);
    ahb.next_trans = 2'b11;
    ahb.post(1, csr_base + CSR_START_PC + 4, 32'h0000_0124, 1, 0, tickets[1]);
    ahb.next_trans = 2'b01;
    ahb.post(1, csr_base + CSR_START_PC + 8, 32'h0000_0DEF, 1, 0, tickets[2]);
    ahb.next_trans = 2'b11;
    ahb.post(1, csr_base + CSR_START_PC + 8, 32'h0000_0128, 1, 0, tickets[3]);
    ahb.next_trans = 2'b11;
    ahb.post(0, csr_base + CSR_START_PC + 12, 0, 1, 0, tickets[4]);
    ahb.drain();
    for (int index = 0; index < 5; index++)
      if (ahb.result_error[tickets[index]] !== 1'b0)
        fail($sformatf("burst beat %0d answered ERROR", index));
    if (ahb.result_data[tickets[4]] !== 32'h0400)
      fail($sformatf("SEQ read of START_PC3 returned %h", ahb.result_data[tickets[4]]));
    csr_expect(CSR_START_PC + 4, 32'h0124, "START_PC1 after a SEQ write");
    csr_expect(CSR_START_PC + 8, 32'h0128, "START_PC2 after a BUSY beat and a SEQ write");
    csr_write(CSR_START_PC, 32'h0100);
    csr_write(CSR_START_PC + 4, 32'h0200);
    csr_write(CSR_START_PC + 8, 32'h0300);

    progress("transfers of other sizes");
    ahb.next_size = 3'd1;
    ahb.post(1, csr_base + CSR_START_PC, 32'h0000_0BAD, 1, 0, tickets[0]);
    ahb.next_size = 3'd0;
    ahb.post(0, csr_base + CSR_ID, 0, 1, 0, tickets[1]);
    ahb.post(0, csr_base + CSR_ID, 0, 1, 0, tickets[2]);
    ahb.drain();
    if (ahb.result_error[tickets[0]] !== 1'b1 || ahb.result_error[tickets[1]] !== 1'b1)
      fail("halfword or byte transfer not refused with ERROR");
    if (ahb.result_error[tickets[2]] !== 1'b0 || ahb.result_data[tickets[2]] !== ID_VALUE)
      fail("word read after a refused transfer failed");
    csr_expect(CSR_START_PC, 32'h0100, "START_PC0 after a refused halfword write");

    // Halts leave status bits that irq shows only where enabled
    progress("halt status and interrupt enables");
    load_case("halt_kinds", 1);
    for (int thread = 0; thread < 4; thread++)
      csr_write(CSR_START_PC + 4 * thread, case_start[thread]);
    csr_write(CSR_IRQ_EN, 32'h0);
    irq_monitor.expect_low = 1;
    csr_write(CSR_CTRL, {28'b0, case_threads});
    run_start_cycle = core_cycle;
    csr_read(CSR_STATUS, status);
    if (status[3:0] !== case_threads)
      fail($sformatf("STATUS %h just after the start, expected running %b", status, case_threads));
    for (int poll = 0; poll < 400; poll++) begin
      csr_read(CSR_IRQ_STATUS, status);
      if (status[3:0] == case_threads)
        break;
    end
    if (status[3:0] !== case_threads)
      fail($sformatf("IRQ_STATUS %h, expected %b after every halt", status, case_threads));
    csr_expect(CSR_STATUS, 32'h10, "STATUS after every halt");
    if (irq !== 1'b0)
      fail("irq high with IRQ_EN clear");
    irq_monitor.expect_low = 0;
    remaining = case_threads;
    for (int thread = 0; thread < 4; thread++) begin
      if (!case_threads[thread])
        continue;
      remaining[thread] = 1'b0;
      csr_write(CSR_IRQ_EN, 32'h1 << thread);
      core_cycles(4);
      if (irq !== 1'b1)
        fail($sformatf("irq low with IRQ_STATUS %h and IRQ_EN %h", status, 32'h1 << thread));
      csr_write(CSR_IRQ_STATUS, 32'h1 << thread);
      core_cycles(4);
      if (irq !== 1'b0)
        fail($sformatf("irq high after clearing status bit %0d", thread));
      csr_expect(CSR_IRQ_STATUS, {28'b0, remaining}, "IRQ_STATUS after a clear");
    end
    csr_write(CSR_IRQ_EN, 32'h0);
    check_case("halt_kinds");

    // Restart one thread many times, clearing its status bit as it halts
    progress("restarts");
    csr_write(CSR_START_PC, case_start[0]);
    csr_write(CSR_IRQ_EN, 32'h1);
    for (int round = 0; round < 12; round++) begin
      csr_write(CSR_CTRL, 32'h1);
      fab_cycles(round % 4);
      csr_write(CSR_IRQ_STATUS, 32'h1);
      for (int poll = 0; poll < 200 && irq !== 1'b1; poll++)
        core_cycles(1);
      csr_read(CSR_STATUS, status);
      for (int poll = 0; poll < 200 && status[0] !== 1'b0; poll++)
        csr_read(CSR_STATUS, status);
      csr_read(CSR_IRQ_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("round %0d: halt of thread 0 lost, IRQ_STATUS %h", round, status));
      csr_write(CSR_IRQ_STATUS, 32'h1);
    end
    csr_write(CSR_IRQ_EN, 32'h0);
    csr_expect(CSR_IRQ_STATUS, 0, "IRQ_STATUS after the restarts");

    // Counters clear on request
    progress("performance counters");
    csr_write(CSR_PERF_CTRL, 32'h1);
    csr_expect(CSR_PERF_GROUPS, 0, "PERF_GROUPS after a clear");
    csr_expect(CSR_PERF_WINDOW, 0, "PERF_WINDOW after a clear");
    load_case("matrix_int8", 0);
    start_case();
    fork
      wait_halts(case_threads, 60000);
      begin
        // Status reads while the threads run
        for (int poll = 0; poll < 20; poll++) begin
          csr_read(CSR_STATUS, status);
          ahb.selected_idle_percent = poll * 5;
        end
      end
    join
    check_case("matrix_int8");
    check_perf_groups("matrix_int8");
    ahb.selected_idle_percent = 0;
  endtask

  //--------------------------------------------------------------------------
  // Pass-through

  task automatic test_pass();
    logic [31:0] data;
    allow_dma(0, DMEM_BYTES);
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++)
      model_known[byte_index] = 0;
    for (int pattern = 0; pattern < 4; pattern++) begin
      pass.pattern = pattern;
      progress($sformatf("pass-through pattern %0d", pattern));
      fork
        #(400.0 * pass_period);
        repeat (20)
          csr_read(CSR_ID, data);
        repeat (20)
          dma_random_burst(0, DMEM_BYTES, 0);
      join
    end
    pass.pattern = 0;
    run_case("after_reset", 20000);
    if (pass.checked < 1500)
      fail($sformatf("only %0d pass-through words checked", pass.checked));
  endtask

  //--------------------------------------------------------------------------
  // Resets

  bit traffic_running = 0;

  // AXI4 bursts cut off by a core reset may or may not have landed
  task automatic abort_axi();
    axi.abort = 1;
    while (writes_served != writes_posted || reads_served != reads_posted)
      core_cycles(1);
    axi.drop_all();
  endtask

  task automatic resume_axi();
    axi.abort = 0;
  endtask

  // After a cut-off burst, the bytes that it could have written hold any value written there
  task automatic resync_model();
    dma_dump(DMEM_BASE, DMEM_BYTES, 0);
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++) begin
      model_dmem[byte_index] = dump_bytes[byte_index];
      model_known[byte_index] = 1;
    end
  endtask

  // Program, DMA and CSR traffic, stopped by stop_traffic
  task automatic background_traffic();
    logic [31:0] data;
    logic error;
    stop_traffic = 0;
    traffic_running = 1;
    fork
      dma_traffic(DMA_BASE, DMA_LIMIT, 0);
      while (!stop_traffic) begin
        ahb.read(csr_base + CSR_STATUS, data, error);
        ahb.read(csr_base + CSR_ID, data, error);
        if (error === 1'b0 && data !== ID_VALUE)
          fail($sformatf("ID read %h with OKAY beside a reset", data));
      end
    join
    traffic_running = 0;
  endtask

  task automatic expect_working(input string label);
    progress($sformatf("%s: unit works again", label));
    csr_expect(CSR_ID, ID_VALUE, "ID after reset");
    run_case("after_reset", 20000);
  endtask

  // A reset at a random point of a busy unit
  task automatic reset_in_traffic(input bit core, input bit fab, input bit pass_domain, input string label);
    real length;
    length = 0.0;
    if (core && CORE_RESET_MIN_NS > length)
      length = CORE_RESET_MIN_NS;
    if (fab && FAB_RESET_MIN_NS > length)
      length = FAB_RESET_MIN_NS;
    if (pass_domain && PASS_RESET_MIN_NS > length)
      length = PASS_RESET_MIN_NS;
    load_case("busy_loop", 1);
    allow_dma(DMA_BASE, DMA_LIMIT);
    start_case();
    fork
      background_traffic();
      begin
        core_cycles(200 + $urandom % 300);
        progress($sformatf("%s reset of %0.2f ns in mid-traffic", label, length));
        if (core)
          core_rst_n = 1'b0;
        if (fab)
          fab_rst_n = 1'b0;
        if (pass_domain)
          pass_rst_n = 1'b0;
        stop_traffic = 1;
        if (core)
          abort_axi();
        #(length);
        core_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        pass_rst_n = 1'b1;
      end
    join
    resume_axi();
    wait_out_of_reset();
    fab_cycles(4);
    if (!core) begin
      // The threads ran on through the reset
      wait_halts(case_threads, 80000);
      check_case("busy_loop");
    end else begin
      csr_expect(CSR_STATUS, 32'h10, "STATUS after a core reset");
      csr_expect(CSR_IRQ_STATUS, 0, "IRQ_STATUS after a core reset");
      csr_expect(CSR_IRQ_EN, 0, "IRQ_EN after a core reset");
    end
    csr_write(CSR_IRQ_STATUS, 32'hF);
    expect_working(label);
  endtask

  // A reset pulse at each core-cycle offset of one CSR transfer
  task automatic reset_in_handshake(input bit core, input bit fab, input bit write_access, input int offsets);
    int unsigned ticket;
    logic [31:0] data;
    logic error;
    logic [31:0] value;
    real length;
    bit must_error;
    bit may_error;
    int unsigned first;
    int unsigned last;
    length = core ? CORE_RESET_MIN_NS : 0.0;
    if (fab && FAB_RESET_MIN_NS > length)
      length = FAB_RESET_MIN_NS;
    progress($sformatf("%s reset in each cycle of a CSR %s", core && fab ? "core and fab" : core ? "core" : "fab",
                       write_access ? "write" : "read"));
    for (int offset = 0; offset < offsets; offset++) begin
      csr_write(CSR_START_PC + 4, 32'h0000_0A04);
      csr_write(CSR_START_PC + 8, 32'h0000_0C08);
      csr_write(CSR_IRQ_EN, 32'h5);
      @(posedge clk_fab);
      ahb.post(write_access, csr_base + (write_access ? CSR_START_PC + 4 : CSR_START_PC + 8), 32'h0000_0B04,
               1, 0, ticket);
      @(posedge clk_fab);
      #(offset * core_period + 0.1);
      fork
        begin
          if (core)
            core_rst_n = 1'b0;
          if (fab)
            fab_rst_n = 1'b0;
          #(length);
          core_rst_n = 1'b1;
          fab_rst_n = 1'b1;
        end
        ahb.wait_ticket(ticket, data, error);
      join
      wait_out_of_reset();
      fab_cycles(6);

      // Response against the reset that the slave saw
      first = ahb.accept_cycle[ticket];
      last = ahb.done_cycle[ticket];
      must_error = (core && ahb.reset_seen(first + 1, last - 1, 1)) || (fab && ahb.reset_seen(first, last - 1, 0));
      may_error = (core && ahb.reset_seen(first - 2, last + 1, 1)) || (fab && ahb.reset_seen(first - 2, last + 1, 0));
      if (must_error && error !== 1'b1)
        fail($sformatf("offset %0d: transfer that saw the reset answered OKAY", offset));
      if (!may_error && error !== 1'b0)
        fail($sformatf("offset %0d: transfer clear of the reset answered ERROR", offset));
      if (!write_access && error === 1'b0 && data !== 32'h0000_0C08)
        fail($sformatf("offset %0d: read answered OKAY with %h, expected 00000c08", offset, data));

      // No write that was not asked for, and none lost
      if (core) begin
        csr_expect(CSR_START_PC + 4, 0, "START_PC1 after a core reset");
        csr_expect(CSR_START_PC + 8, 0, "START_PC2 after a core reset");
        csr_expect(CSR_IRQ_EN, 0, "IRQ_EN after a core reset");
      end else begin
        csr_read(CSR_START_PC + 4, value);
        if (write_access && error === 1'b0 && value !== 32'h0000_0B04)
          fail($sformatf("offset %0d: write answered OKAY but START_PC1 reads %h", offset, value));
        if (value !== 32'h0000_0B04 && value !== 32'h0000_0A04)
          fail($sformatf("offset %0d: START_PC1 reads %h", offset, value));
        if (!write_access && value !== 32'h0000_0A04)
          fail($sformatf("offset %0d: START_PC1 changed to %h by a read", offset, value));
        csr_expect(CSR_START_PC + 8, 32'h0000_0C08, "START_PC2 after a fab reset");
        csr_expect(CSR_IRQ_EN, 32'h5, "IRQ_EN after a fab reset");
      end
      csr_write(CSR_START_PC + 4, 32'h0000_0D04);
      fab_cycles(8);
      csr_expect(CSR_START_PC + 4, 32'h0000_0D04, "START_PC1 written after the reset");
    end
  endtask

  // AXI4 beats presented as the core reset asserts and as it ends
  task automatic axi_at_reset_edges();
    logic [1:0] response;
    realtime release_time;
    progress("AXI4 transfers at the edges of a core reset");
    allow_dma(0, DMEM_BYTES);
    for (int offset = -2; offset <= 4; offset++) begin
      fork
        begin
          dma_burst_write(DMEM_BASE + 32'h0400 + 64 * (offset + 2), 3, 4, BURST_INCR, 0, 0, response);
          dma_burst_read(DMEM_BASE + 32'h0100, 3, 4, BURST_INCR, 0);
        end
        begin
          core_cycles(offset + 2);
          core_rst_n = 1'b0;
          #(CORE_RESET_MIN_NS);
          core_rst_n = 1'b1;
        end
      join_any
      while (core_rst_n !== 1'b1)
        core_cycles(1);
      abort_axi();
      resume_axi();

      // Bursts presented through the release go out within two cycles of it
      core_rst_n = 1'b0;
      #(CORE_RESET_MIN_NS);
      fork
        begin
          core_rst_n = 1'b1;
          while (core_reset_model.in_reset)
            @(negedge clk_core);
          release_time = $realtime;
          wait_out_of_reset();
        end
        begin
          core_cycles(offset + 2);
          dma_burst_write(DMEM_BASE + 32'h0600 + 64 * (offset + 2), 1, 4, BURST_INCR, 0, 0, response);
        end
        begin
          core_cycles(offset + 3);
          dma_burst_read(DMEM_BASE + 32'h0700, 1, 4, BURST_INCR, 0);
        end
      join
      if (last_write_cut || last_read_cut)
        fail($sformatf("offset %0d: burst presented at the release did not complete", offset));
      if (axi.aw_accept_time > (axi.aw_present_time > release_time ? axi.aw_present_time : release_time)
                               + 2.5 * core_period)
        fail($sformatf("offset %0d: write address taken %0.2f ns after the release", offset, axi.aw_accept_time - release_time));
      if (axi.ar_accept_time > (axi.ar_present_time > release_time ? axi.ar_present_time : release_time)
                               + 2.5 * core_period)
        fail($sformatf("offset %0d: read address taken %0.2f ns after the release", offset, axi.ar_accept_time - release_time));
    end
    wait_out_of_reset();
    resync_model();
    dma_burst_read(DMEM_BASE + 32'h0600, 31, 4, BURST_INCR, 1);
  endtask

  // AHB transfers presented in the cycles around the end of a fab reset
  // AHB transfers presented in the cycles around the end of a fab or core reset
  task automatic ahb_after_reset(input bit core);
    int unsigned ticket;
    logic [31:0] data;
    logic error;
    int which;
    which = core ? 1 : 0;
    progress($sformatf("AHB transfers at the end of a %s reset", core ? "core" : "fab"));
    for (int offset = 0; offset < 8; offset++) begin
      @(posedge clk_fab);
      if (core) begin
        core_rst_n = 1'b0;
        #(CORE_RESET_MIN_NS);
        core_rst_n = 1'b1;
      end else begin
        fab_rst_n = 1'b0;
        #(FAB_RESET_MIN_NS);
        fab_rst_n = 1'b1;
      end
      fab_cycles(offset);
      ahb.post(0, csr_base + CSR_ID, 0, 1, 0, ticket);
      ahb.wait_ticket(ticket, data, error);
      if (ahb.reset_seen(ahb.accept_cycle[ticket], ahb.accept_cycle[ticket], which)) begin
        if (error !== 1'b1)
          fail($sformatf("offset %0d: transfer taken in reset answered OKAY", offset));
      end else if (!ahb.reset_seen(ahb.accept_cycle[ticket] - 1, ahb.accept_cycle[ticket], which)) begin
        if (error !== 1'b0 || data !== ID_VALUE)
          fail($sformatf("offset %0d: first transfer after the reset answered %b with %h", offset, error, data));
      end
      wait_out_of_reset();
    end
  endtask

  // The SRAMs keep their contents through a reset of an idle unit
  task automatic memory_kept(input string label);
    int bad;
    logic [1:0] response;
    progress($sformatf("scratchpad and instruction SRAM kept through a %s reset", label));

    // Leave a finished read-modify-write in every bank, then overwrite its word whole
    allow_dma(0, 64);
    for (int bank = 0; bank < 8; bank++)
      dma_burst_write(DMEM_BASE + 8 * bank + 3, 0, 0, BURST_INCR, 0, 0, response);
    dma_burst_write(DMEM_BASE, 3, 4, BURST_INCR, 0, 0, response);
    core_cycles(4);
    core_rst_n = 1'b0;
    #(CORE_RESET_MIN_NS);
    core_rst_n = 1'b1;
    wait_out_of_reset();
    fab_cycles(2);
    dma_dump(DMEM_BASE, DMEM_BYTES, 1);
    bad = 0;
    for (int byte_index = 0; byte_index < DMEM_BYTES; byte_index++)
      if (model_known[byte_index] && dump_bytes[byte_index] !== model_dmem[byte_index]) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("scratchpad byte %h is %h after the reset, %h before", byte_index, dump_bytes[byte_index],
                         model_dmem[byte_index]));
      end
    dma_burst_read(IMEM_BASE, 63, 4, BURST_INCR, 1);
  endtask

  task automatic ahb_in_fab_reset();
    int unsigned ticket;
    logic [31:0] data;
    logic error;
    progress("AHB transfers during a fab reset");
    csr_write(CSR_START_PC + 12, 32'h0000_0E0C);
    fab_rst_n = 1'b0;
    fab_cycles(3);
    ahb.post(1, csr_base + CSR_START_PC + 12, 32'h0000_0F0C, 1, 0, ticket);
    ahb.wait_ticket(ticket, data, error);
    if (error !== 1'b1)
      fail("write during a fab reset answered OKAY");
    ahb.post(0, csr_base + CSR_ID, 0, 1, 0, ticket);
    ahb.wait_ticket(ticket, data, error);
    if (error !== 1'b1)
      fail("read during a fab reset answered OKAY");
    #(FAB_RESET_MIN_NS);
    fab_rst_n = 1'b1;
    wait_out_of_reset();
    csr_expect(CSR_START_PC + 12, 32'h0000_0E0C, "START_PC3 after a write refused in reset");
  endtask

  task automatic test_reset_core();
    reset_in_traffic(1, 0, 0, "core");
    axi_at_reset_edges();
    reset_in_handshake(1, 0, 1, 40);
    reset_in_handshake(1, 0, 0, 40);
    ahb_after_reset(1);
    expect_working("core");
    memory_kept("core");
  endtask

  task automatic test_reset_fab();
    reset_in_traffic(0, 1, 0, "fab");
    ahb_in_fab_reset();
    ahb_after_reset(0);
    reset_in_handshake(0, 1, 1, 40);
    reset_in_handshake(0, 1, 0, 40);
    expect_working("fab");
  endtask

  task automatic test_reset_pass();
    for (int round = 0; round < 4; round++) begin
      pass.pattern = round;
      #(100.0 + ($urandom % 100));
      progress($sformatf("pass reset %0d", round));
      pulse_pass_reset(PASS_RESET_MIN_NS + (round == 3 ? 0.3 : 0.0));
    end
    pass.pattern = 0;
    reset_in_traffic(0, 0, 1, "pass");
    #(200.0);
    if (pass.checked < 500)
      fail($sformatf("only %0d pass-through words checked", pass.checked));
  endtask

  task automatic test_reset_all();
    reset_in_traffic(1, 1, 1, "core, fab and pass");
    reset_in_handshake(1, 1, 1, 32);
    reset_in_handshake(1, 1, 0, 32);
    progress("core and fab resets released apart");
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(FAB_RESET_MIN_NS);
    fab_rst_n = 1'b1;
    #(3.0 * fab_period);
    core_rst_n = 1'b1;
    wait_out_of_reset();
    expect_working("core and fab");
    memory_kept("core");
  endtask

  //--------------------------------------------------------------------------
  // Sustained dot-product workload

  task automatic test_workload();
    logic [31:0] groups;
    logic [31:0] window;
    real rate;
    load_case("workload", 0);
    start_case();
    // Clear the counters once every thread streams dot products
    core_cycles(1200);
    csr_write(CSR_PERF_CTRL, 32'h1);
    wait_halts(case_threads, 200000);
    progress($sformatf("case workload: threads halted after %0d cycles", run_end_cycle - run_start_cycle));
    csr_read(CSR_PERF_GROUPS, groups);
    csr_read(CSR_PERF_WINDOW, window);
    check_case("workload");
    if (window == 0 || groups == 0) begin
      fail($sformatf("PERF_GROUPS %0d, PERF_WINDOW %0d", groups, window));
    end else begin
      rate = real'(groups) * aida_pkg::ROWS_PER_CYCLE * 32.0 / real'(window);
      progress($sformatf("PERF_GROUPS %0d over PERF_WINDOW %0d cycles", groups, window));
      $display("FIGURE dot_macs_per_cycle %0.2f", rate);
      if (rate < DOT_MACS_GOAL - 0.005)
        fail($sformatf("sustained %0.2f int8 MACs per cycle, goal %0.1f", rate, DOT_MACS_GOAL));
    end
    $display("FIGURE cycles %0d", run_end_cycle - run_start_cycle);
  endtask

  //--------------------------------------------------------------------------
  // Random mix

  task automatic test_random();
    string names [8] = '{"rv32_alu", "rv32_mem", "matrix_int8", "matrix_int16", "strided_align",
                         "dma_threads", "matrix_hazard", "rv32_muldiv"};
    string name;
    axi.write_gap_percent = $urandom % 40;
    axi.read_stall_percent = $urandom % 40;
    axi.response_delay_max = $urandom % 5;
    axi.data_lead_percent = $urandom % 50;
    ahb.selected_idle_percent = $urandom % 50;
    for (int round = 0; round < 3; round++) begin
      name = names[$urandom % 8];
      progress($sformatf("round %0d: %s", round, name));
      load_case(name, 1);
      allow_dma(DMA_BASE, DMA_LIMIT);
      forget_program_bytes(0, DMA_BASE);
      run_with_traffic(name, DMA_BASE, DMA_LIMIT, $urandom % 2, 80000);
    end
    if ($urandom % 2)
      reset_in_traffic(1, $urandom % 2, $urandom % 2, "random");
  endtask

  // One block per test keeps each test's code apart
  bit started = 0;
  bit finished = 0;

  initial begin
    power_on_reset();
    if (!(test_name inside {"rv32", "matrix", "strided", "dma", "csr_irq", "pass", "reset_core", "reset_fab",
                            "reset_pass", "reset_all", "workload", "random", "store_rate", "case"})) begin
      fail($sformatf("unknown test '%s'", test_name));
      finished = 1;
    end
    started = 1;
  end

  initial begin
    wait (started);
    if (test_name == "rv32") begin
      test_rv32();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "matrix") begin
      test_matrix();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "strided") begin
      test_strided();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "dma") begin
      test_dma();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "csr_irq") begin
      test_csr_irq();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "pass") begin
      test_pass();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_core") begin
      test_reset_core();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_fab") begin
      test_reset_fab();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_pass") begin
      test_reset_pass();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_all") begin
      test_reset_all();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "store_rate") begin
      test_store_rate();
      finished = 1;
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finished = 1;
    end
  end

  // Any one case by name, for debugging
  initial begin
    string name;
    wait (started);
    if (test_name == "case") begin
      if (!$value$plusargs("case=%s", name))
        name = "after_reset";
      run_case(name, 200000);
      finished = 1;
    end
  end

  // Verdict
  initial begin
    wait (finished);
    fab_cycles(4);
    errors += axi.protocol_errors + ahb.protocol_errors + pass.errors + irq_monitor.errors;
    progress($sformatf("pass-through words checked: %0d (%0d zero), AXI4 beats written %0d read %0d, longest AXI4 wait %0d cycles, longest AHB wait %0d cycles",
                       pass.checked, pass.zero_checked, axi.beats_written, axi.beats_read, axi.max_wait_cycles,
                       ahb.max_wait_cycles));
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
