// Control and status registers

module aida_csr (
  input  logic clk,
  input  logic rst_n,

  // Requests from the AHB-Lite slave, held stable while csr_req is high
  input  logic        csr_req,
  input  logic [5:0]  csr_addr,
  input  logic        csr_write,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,
  output logic        csr_ready,

  // Thread control
  output logic [3:0]   ctl_start,
  output logic [127:0] ctl_start_pc,
  input  logic [3:0]   sts_running,
  input  logic [3:0]   sts_halt,
  input  logic         sts_idle,

  // Performance counters
  output logic        perf_clear,
  input  logic [31:0] perf_groups,
  input  logic [31:0] perf_window,

  output logic irq
);

  localparam logic [31:0] ID_VALUE = 32'h4D56_5531;

  localparam logic [5:0] ADDR_ID = 6'h00;
  localparam logic [5:0] ADDR_CTRL = 6'h01;
  localparam logic [5:0] ADDR_STATUS = 6'h02;
  localparam logic [5:0] ADDR_IRQ_EN = 6'h03;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h04;
  localparam logic [5:0] ADDR_START_PC0 = 6'h08;
  localparam logic [5:0] ADDR_START_PC1 = 6'h09;
  localparam logic [5:0] ADDR_START_PC2 = 6'h0A;
  localparam logic [5:0] ADDR_START_PC3 = 6'h0B;
  localparam logic [5:0] ADDR_PERF_CTRL = 6'h0C;
  localparam logic [5:0] ADDR_PERF_GROUPS = 6'h0D;
  localparam logic [5:0] ADDR_PERF_WINDOW = 6'h0E;

  logic        req_sync;
  logic [1:0]  primed_q;
  logic        ready_q;
  logic        ack_q;
  logic        access;
  logic        write_access;
  logic [31:0] read_value;
  logic [31:0] rdata_q;

  logic [3:0]  irq_en_q;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_clear;
  logic [31:0] start_pc_q [4];
  logic [3:0]  ctl_start_q;
  logic        irq_q;

  // Synchronize the request
  aida_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(csr_req),
    .q(req_sync)
  );

  // Trust the synchronizer only once both stages hold samples taken after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      primed_q <= '0;
    end else begin
      primed_q <= {primed_q[0], 1'b1};
    end
  end

  // Arm on a low request, so that a request left over from before the reset is never served
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else if (primed_q[1] && !req_sync) begin
      ready_q <= 1'b1;
    end
  end

  assign access = ready_q & req_sync & ~ack_q;
  assign write_access = access & csr_write;

  // Four-phase acknowledge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_q <= 1'b0;
    end else if (access) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  // Read multiplexer
  always_comb begin
    case (csr_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {27'd0, sts_idle, sts_running};
      ADDR_IRQ_EN: read_value = {28'd0, irq_en_q};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status_q};
      ADDR_START_PC0: read_value = start_pc_q[0];
      ADDR_START_PC1: read_value = start_pc_q[1];
      ADDR_START_PC2: read_value = start_pc_q[2];
      ADDR_START_PC3: read_value = start_pc_q[3];
      ADDR_PERF_GROUPS: read_value = perf_groups;
      ADDR_PERF_WINDOW: read_value = perf_window;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (access) begin
      rdata_q <= read_value;
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_en_q <= '0;
      start_pc_q[0] <= '0;
      start_pc_q[1] <= '0;
      start_pc_q[2] <= '0;
      start_pc_q[3] <= '0;
    end else if (write_access) begin
      case (csr_addr)
        ADDR_IRQ_EN: irq_en_q <= csr_wdata[3:0];
        ADDR_START_PC0: start_pc_q[0] <= csr_wdata;
        ADDR_START_PC1: start_pc_q[1] <= csr_wdata;
        ADDR_START_PC2: start_pc_q[2] <= csr_wdata;
        ADDR_START_PC3: start_pc_q[3] <= csr_wdata;
        default: ;
      endcase
    end
  end

  // Start pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_start_q <= '0;
    end else if (write_access && csr_addr == ADDR_CTRL) begin
      ctl_start_q <= csr_wdata[3:0];
    end else begin
      ctl_start_q <= '0;
    end
  end

  // Halt status, where a halt in the same cycle as a clear stays set
  assign irq_clear = (write_access && csr_addr == ADDR_IRQ_STATUS) ? csr_wdata[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status_q <= '0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | sts_halt;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_q <= 1'b0;
    end else begin
      irq_q <= |(irq_status_q & irq_en_q);
    end
  end

  assign perf_clear = write_access & (csr_addr == ADDR_PERF_CTRL) & csr_wdata[0];

  assign csr_ack = ack_q;
  assign csr_rdata = rdata_q;
  assign csr_ready = ready_q;
  assign ctl_start = ctl_start_q;
  assign ctl_start_pc = {start_pc_q[3], start_pc_q[2], start_pc_q[1], start_pc_q[0]};
  assign irq = irq_q;

endmodule
