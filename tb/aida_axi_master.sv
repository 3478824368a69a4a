// AXI4 master model

`timescale 1ns / 1ps

module aida_axi_master (
  input  logic         clk,
  input  logic         check_enable,
  output logic [3:0]   awid,
  output logic [31:0]  awaddr,
  output logic [7:0]   awlen,
  output logic [2:0]   awsize,
  output logic [1:0]   awburst,
  output logic         awvalid,
  input  logic         awready,
  output logic [127:0] wdata,
  output logic [15:0]  wstrb,
  output logic         wlast,
  output logic         wvalid,
  input  logic         wready,
  input  logic [3:0]   bid,
  input  logic [1:0]   bresp,
  input  logic         bvalid,
  output logic         bready,
  output logic [3:0]   arid,
  output logic [31:0]  araddr,
  output logic [7:0]   arlen,
  output logic [2:0]   arsize,
  output logic [1:0]   arburst,
  output logic         arvalid,
  input  logic         arready,
  input  logic [3:0]   rid,
  input  logic [127:0] rdata,
  input  logic [1:0]   rresp,
  input  logic         rlast,
  input  logic         rvalid,
  output logic         rready
);

  localparam int WAIT_LIMIT = 4000;

  // Beat buffers, filled by the caller while it holds the channel
  logic [127:0] write_data [256];
  logic [15:0]  write_strobe [256];
  logic [127:0] read_data [256];
  logic [1:0]   read_resp [256];

  // Traffic shaping, set by the test
  int unsigned  write_gap_percent = 0;
  int unsigned  read_stall_percent = 0;
  int unsigned  response_delay_max = 0;
  int unsigned  data_lead_percent = 0;

  // Abort
  bit           abort = 0;
  bit           write_aborted;
  bit           read_aborted;
  bit           write_outstanding = 0;
  bit           write_address_held = 0;
  bit           write_data_done = 0;
  bit           read_outstanding = 0;
  logic [3:0]   expected_bid;
  logic [3:0]   expected_rid;
  int unsigned  expected_beats;
  int unsigned  read_beat_count;

  // Statistics and errors
  int unsigned  max_wait_cycles = 0;
  int unsigned  protocol_errors = 0;
  int unsigned  beats_written = 0;
  int unsigned  beats_read = 0;
  int unsigned  accepted_beats = 0;

  realtime      settle = 0.3;
  realtime      aw_present_time;
  realtime      aw_accept_time;
  realtime      ar_present_time;
  realtime      ar_accept_time;

  initial begin
    awid = '0;
    awaddr = '0;
    awlen = '0;
    awsize = '0;
    awburst = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wlast = 1'b0;
    wvalid = 1'b0;
    bready = 1'b0;
    arid = '0;
    araddr = '0;
    arlen = '0;
    arsize = '0;
    arburst = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic bit chance(int unsigned percent);
    return ($urandom % 100) < percent;
  endfunction

  task automatic note_wait(int unsigned cycles);
    if (cycles > max_wait_cycles)
      max_wait_cycles = cycles;
  endtask

  task automatic protocol_error(string message);
    protocol_errors++;
    if (protocol_errors <= 10)
      $display("%t AXI ERROR: %s", $realtime, message);
  endtask

  // Change the address payload once valid is low, which AXI4 allows, so that a slave that samples
  // it outside the handshake picks up another burst's ID and address
  task automatic scramble_write_address();
    awid = ~awid;
    awaddr = ~awaddr;
    awlen = ~awlen;
    awsize = ~awsize;
    awburst = ~awburst;
  endtask

  task automatic scramble_read_address();
    arid = ~arid;
    araddr = ~araddr;
    arlen = ~arlen;
    arsize = ~arsize;
    arburst = ~arburst;
  endtask

  // Address channel of a write
  task automatic send_write_address(input logic [3:0] id, input logic [31:0] address,
                                    input logic [7:0] length, input logic [2:0] size,
                                    input logic [1:0] burst);
    bit done;
    int unsigned waited;
    @(negedge clk);
    awid = id;
    awaddr = address;
    awlen = length;
    awsize = size;
    awburst = burst;
    awvalid = 1'b1;
    aw_present_time = $realtime;
    done = 0;
    waited = 0;
    while (!done && !abort) begin
      #(settle);
      done = awready;
      aw_accept_time = $realtime;
      if (done && !write_data_done)
        write_address_held = 1;
      @(negedge clk);
      if (!done)
        waited++;
      if (waited > WAIT_LIMIT) begin
        protocol_error("awready never came");
        write_aborted = 1;
        break;
      end
    end
    if (abort)
      write_aborted = 1;
    note_wait(waited);
    awvalid = 1'b0;
    scramble_write_address();
  endtask

  // Data channel of a write
  task automatic send_write_data(input logic [7:0] length);
    bit done;
    int unsigned waited;
    @(negedge clk);
    for (int beat = 0; beat <= int'(length); beat++) begin
      while (chance(write_gap_percent) && !abort) begin
        wvalid = 1'b0;
        @(negedge clk);
      end
      if (abort || write_aborted)
        break;
      wdata = write_data[beat];
      wstrb = write_strobe[beat];
      wlast = (beat == int'(length));
      wvalid = 1'b1;
      done = 0;
      waited = 0;
      while (!done && !abort) begin
        #(settle);
        done = wready;
        if (done && beat == int'(length)) begin
          write_address_held = 0;
          write_data_done = 1;
        end
        @(negedge clk);
        if (done)
          accepted_beats++;
        else
          waited++;
        if (waited > WAIT_LIMIT) begin
          protocol_error("wready never came");
          write_aborted = 1;
          break;
        end
      end
      note_wait(waited);
      if (write_aborted)
        break;
      beats_written++;
    end
    if (abort)
      write_aborted = 1;
    write_address_held = 0;
    wvalid = 1'b0;
    wlast = 1'b0;
  endtask

  // One write burst; the caller fills write_data and write_strobe first
  task automatic write_burst(input logic [3:0] id, input logic [31:0] address,
                             input logic [7:0] length, input logic [2:0] size,
                             input logic [1:0] burst, output logic [1:0] response);
    bit done;
    int unsigned waited;
    int unsigned delay;
    write_aborted = 0;
    write_data_done = 0;
    accepted_beats = 0;
    response = 2'bxx;
    expected_bid = id;
    write_outstanding = 1;

    // Let the data lead the address now and then
    if (chance(data_lead_percent)) begin
      fork
        send_write_data(length);
        begin
          repeat (1 + $urandom % 3)
            @(negedge clk);
          send_write_address(id, address, length, size, burst);
        end
      join
    end else begin
      fork
        send_write_address(id, address, length, size, burst);
        send_write_data(length);
      join
    end

    // Response, with optional back-pressure
    if (!write_aborted) begin
      delay = response_delay_max ? $urandom % (response_delay_max + 1) : 0;
      repeat (delay)
        @(negedge clk);
      bready = 1'b1;
      done = 0;
      waited = 0;
      while (!done && !abort) begin
        #(settle);
        done = bvalid;
        if (done) begin
          response = bresp;
          if (bid !== id)
            protocol_error($sformatf("bid %0h, expected %0h", bid, id));
        end
        @(negedge clk);
        waited++;
        if (waited > WAIT_LIMIT) begin
          protocol_error("bvalid never came");
          write_aborted = 1;
          break;
        end
      end
      if (abort)
        write_aborted = 1;
      bready = 1'b0;
    end
    write_outstanding = 0;
  endtask

  // One read burst; beats land in read_data and read_resp
  task automatic read_burst(input logic [3:0] id, input logic [31:0] address,
                            input logic [7:0] length, input logic [2:0] size,
                            input logic [1:0] burst, output logic [1:0] response);
    bit done;
    int unsigned waited;
    int beat;
    read_aborted = 0;
    response = 2'b00;
    expected_rid = id;
    expected_beats = int'(length) + 1;
    read_beat_count = 0;
    read_outstanding = 1;

    // Address
    @(negedge clk);
    arid = id;
    araddr = address;
    arlen = length;
    arsize = size;
    arburst = burst;
    arvalid = 1'b1;
    ar_present_time = $realtime;
    done = 0;
    waited = 0;
    while (!done && !abort) begin
      #(settle);
      done = arready;
      ar_accept_time = $realtime;

      @(negedge clk);
      if (!done)
        waited++;
      if (waited > WAIT_LIMIT) begin
        protocol_error("arready never came");
        read_aborted = 1;
        break;
      end
    end
    note_wait(waited);
    arvalid = 1'b0;
    scramble_read_address();
    if (abort)
      read_aborted = 1;

    // Data beats, with optional back-pressure
    beat = 0;
    waited = 0;
    while (!read_aborted && !abort && beat <= int'(length)) begin
      rready = !chance(read_stall_percent);
      #(settle);
      if (rready && rvalid) begin
        read_data[beat] = rdata;
        read_resp[beat] = rresp;
        if (rresp != 2'b00 && response == 2'b00)
          response = rresp;
        if (rid !== id)
          protocol_error($sformatf("rid %0h, expected %0h", rid, id));
        if (rlast !== (beat == int'(length)))
          protocol_error($sformatf("rlast %b on beat %0d of %0d", rlast, beat, int'(length) + 1));
        beat++;
        beats_read++;
        waited = 0;
      end else begin
        waited++;
      end
      @(negedge clk);
      if (waited > WAIT_LIMIT) begin
        protocol_error("rvalid never came");
        read_aborted = 1;
      end
    end
    if (abort)
      read_aborted = 1;
    rready = 1'b0;
    read_outstanding = 0;
  endtask

  // Drop every valid at once, as a master does when its reset asserts
  task automatic drop_all();
    awvalid = 1'b0;
    wvalid = 1'b0;
    wlast = 1'b0;
    arvalid = 1'b0;
    bready = 1'b0;
    rready = 1'b0;
  endtask

  // Responses must belong to an outstanding burst
  always @(negedge clk) begin
    if (check_enable) begin
      if ($isunknown({awready, wready, bvalid, arready, rvalid}))
        protocol_error("unknown ready or valid");
      if (awready && write_address_held && !abort)
        protocol_error("awready high while a write burst still passes its data");
      if (bvalid && !write_outstanding && !abort)
        protocol_error("bvalid with no write outstanding");
      if (rvalid && !read_outstanding && !abort)
        protocol_error("rvalid with no read outstanding");
    end
  end

endmodule
