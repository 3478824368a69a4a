// Control and status registers

module aida_fe_csr (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic [1:0]  thread,
  input  logic [11:0] address,
  input  logic        access,
  input  logic [1:0]  operation,
  input  logic [7:0]  source,
  output logic [31:0] read_data,
  output logic [7:0]  rowmask
);

  localparam logic [11:0] CSR_MROWMASK = 12'h800;
  localparam logic [11:0] CSR_MCYCLE = 12'hB00;
  localparam logic [11:0] CSR_CYCLE = 12'hC00;
  localparam logic [11:0] CSR_MHARTID = 12'hF14;

  logic [7:0]  rowmask_q [4];
  logic [31:0] cycle_q;
  logic [7:0]  rowmask_next;

  assign rowmask = rowmask_q[thread];

  // Read the selected register
  always_comb begin
    case (address)
      CSR_MROWMASK: read_data = {24'd0, rowmask_q[thread]};
      CSR_MCYCLE: read_data = cycle_q;
      CSR_CYCLE: read_data = cycle_q;
      CSR_MHARTID: read_data = {30'd0, thread};
      default: read_data = 32'd0;
    endcase
  end

  // Apply write, set or clear by funct3[1:0]
  always_comb begin
    case (operation)
      2'b01: rowmask_next = source;
      2'b10: rowmask_next = rowmask_q[thread] | source;
      2'b11: rowmask_next = rowmask_q[thread] & ~source;
      default: rowmask_next = rowmask_q[thread];
    endcase
  end

  // Update the row masks
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      for (int t = 0; t < 4; t++) begin
        rowmask_q[t] <= 8'hFF;
      end
    end else if (access && address == CSR_MROWMASK) begin
      rowmask_q[thread] <= rowmask_next;
    end
  end

  // Count cycles
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      cycle_q <= 32'd0;
    end else begin
      cycle_q <= cycle_q + 32'd1;
    end
  end

endmodule
