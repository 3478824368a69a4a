// AHB-Lite master model

`timescale 1ns / 1ps

module aida_ahb_master (
  input  logic        clk,
  input  logic        check_enable,
  input  logic [1:0]  reset_view,
  output logic        hsel,
  output logic [31:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic        hresp,
  input  logic [31:0] hrdata
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam int WAIT_LIMIT = 2000;
  localparam int ANSWER_LIMIT = 16;

  typedef struct packed {
    logic        write;
    logic        select;
    logic [31:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    logic [7:0]  idle_before;
  } request_t;

  request_t     pending [$];
  int unsigned  next_ticket = 0;
  int unsigned  done_count = 0;
  logic [31:0]  result_data [int unsigned];
  logic         result_error [int unsigned];
  realtime      result_time [int unsigned];
  realtime      issue_time [int unsigned];
  realtime      accept_time [int unsigned];
  int unsigned  accept_cycle [int unsigned];
  int unsigned  done_cycle [int unsigned];

  // Reset state seen before each rising edge, for the reset tests
  int unsigned  cycle_count = 0;
  logic [1:0]   reset_history [1024];

  // Phase state, advanced at the falling edge
  bit           address_active = 0;
  request_t     address_request;
  int unsigned  address_ticket;
  int unsigned  idle_left = 0;
  bit           data_active = 0;
  bit           data_select = 0;
  bit           address_select = 0;
  int unsigned  popped_count = 0;
  request_t     data_request;
  int unsigned  data_ticket;
  int unsigned  data_wait = 0;

  // Values seen just before the rising edge
  bit           ready_seen = 1;
  logic         resp_seen = 0;
  logic         readyout_seen = 1;
  logic [31:0]  rdata_seen = '0;
  logic         previous_first_error = 0;

  int unsigned  protocol_errors = 0;
  int unsigned  max_wait_cycles = 0;
  int unsigned  selected_idle_percent = 0;
  logic [2:0]   next_size = 3'd2;
  logic [1:0]   next_trans = NONSEQ;
  realtime      settle = 1.0;

  // A single slave sits on this bus; the model answers for every other one
  assign hready = data_select ? hreadyout : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = 3'd1;
    hprot = 4'b0011;
    hwdata = '0;
  end

  task automatic protocol_error(string message);
    protocol_errors++;
    if (protocol_errors <= 10)
      $display("%t AHB ERROR: %s", $realtime, message);
  endtask

  // Queue a transfer and return its ticket
  task automatic post(input bit write, input logic [31:0] address, input logic [31:0] data,
                      input bit select, input int unsigned idle_before, output int unsigned ticket);
    request_t request;
    request.write = write;
    request.select = select;
    request.address = address;
    request.data = data;
    request.size = next_size;
    request.trans = next_trans;
    next_size = 3'd2;
    next_trans = NONSEQ;
    request.idle_before = idle_before[7:0];
    ticket = next_ticket;
    next_ticket++;
    issue_time[ticket] = $realtime;
    pending.push_back(request);
  endtask

  task automatic wait_ticket(input int unsigned ticket, output logic [31:0] data, output logic error);
    while (done_count <= ticket)
      @(negedge clk);
    data = result_data[ticket];
    error = result_error[ticket];
  endtask

  task automatic write(input logic [31:0] address, input logic [31:0] data, output logic error);
    int unsigned ticket;
    logic [31:0] unused;
    post(1, address, data, 1, 0, ticket);
    wait_ticket(ticket, unused, error);
  endtask

  task automatic read(input logic [31:0] address, output logic [31:0] data, output logic error);
    int unsigned ticket;
    post(0, address, '0, 1, 0, ticket);
    wait_ticket(ticket, data, error);
  endtask

  // Did the reset (bit 0 fab, bit 1 core) show in cycles first..last of the log
  function automatic bit reset_seen(input int unsigned first, input int unsigned last, input int which);
    for (int unsigned cycle = first; cycle <= last; cycle++)
      if (reset_history[cycle % 1024][which])
        return 1;
    return 0;
  endfunction

  task automatic drain();
    while (done_count < next_ticket)
      @(negedge clk);
  endtask

  // Bus driver
  initial begin
    forever begin
      @(negedge clk);
      cycle_count++;

      // Close the phases that the last rising edge ended
      if (ready_seen) begin
        if (data_active) begin
          result_data[data_ticket] = data_request.select ? rdata_seen : '0;
          result_error[data_ticket] = data_request.select ? resp_seen : 1'b0;
          result_time[data_ticket] = $realtime;
          done_cycle[data_ticket] = cycle_count - 1;
          if (check_enable && data_request.select && data_wait > ANSWER_LIMIT
              && !reset_seen(accept_cycle[data_ticket], done_cycle[data_ticket], 0)
              && !reset_seen(accept_cycle[data_ticket], done_cycle[data_ticket], 1))
            protocol_error($sformatf("transfer at %h answered after %0d wait cycles", data_request.address, data_wait));
          done_count = data_ticket + 1;
        end
        if (address_active) begin
          accept_time[address_ticket] = $realtime;
          accept_cycle[address_ticket] = cycle_count - 1;
        end
        data_active = address_active;
        data_select = address_select;
        data_request = address_request;
        data_ticket = address_ticket;
        data_wait = 0;
        address_active = 0;
      end else if (data_active) begin
        data_wait++;
        if (data_wait > max_wait_cycles)
          max_wait_cycles = data_wait;
        if (data_wait > WAIT_LIMIT) begin
          protocol_error("hreadyout held low");
          data_wait = 0;
        end
      end

      // Write data belongs to the data phase
      if (data_active && data_request.write)
        hwdata = data_request.data;
      else
        hwdata = $urandom;

      // Start the next address phase once the previous one is taken
      if (!address_active) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (pending.size() > 0) begin
          if (pending[0].idle_before > 0) begin
            idle_left = pending[0].idle_before - 1;
            pending[0].idle_before = 0;
          end else begin
            address_request = pending.pop_front();
            address_ticket = popped_count;
            popped_count++;
            address_active = 1;
          end
        end
      end
      if (address_active) begin
        hsel = address_request.select;
        address_select = address_request.select;
        haddr = address_request.address;
        hwrite = address_request.write;
        htrans = address_request.trans;
        hsize = address_request.size;
      end else begin
        hsel = (($urandom % 100) < selected_idle_percent);
        haddr = $urandom;
        hwrite = $urandom;
        htrans = IDLE;
        address_select = hsel;
      end

      #(settle);
      reset_history[cycle_count % 1024] = reset_view;
      ready_seen = hready;
      resp_seen = hresp;
      readyout_seen = hreadyout;
      rdata_seen = hrdata;

      // Two-cycle ERROR response and idle behaviour
      if (check_enable && data_active && data_request.select) begin
        if ($isunknown({hreadyout, hresp}))
          protocol_error("unknown hreadyout or hresp");
        else if (previous_first_error && !(hresp && hreadyout))
          protocol_error("ERROR response not completed in its second cycle");
        else if (hresp && hreadyout && !previous_first_error)
          protocol_error("ERROR response without its first cycle");
        else if (!hresp && hreadyout && !data_request.write && $isunknown(hrdata))
          protocol_error("unknown read data");
        previous_first_error = hresp && !hreadyout;
        if (data_request.trans == BUSY && (hresp !== 1'b0 || hreadyout !== 1'b1))
          protocol_error("BUSY transfer not answered with a zero-wait OKAY");
      end else begin
        if (check_enable && data_select && (hresp !== 1'b0 || hreadyout !== 1'b1))
          protocol_error("IDLE transfer not answered with a zero-wait OKAY");
        previous_first_error = 0;
      end
    end
  end

endmodule
