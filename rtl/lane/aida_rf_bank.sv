// Register-file bank

module aida_rf_bank (
  input  logic        clk,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read0_enable,
  input  logic [5:0]  read0_address,
  output logic [63:0] read0_data,
  input  logic        read1_enable,
  input  logic [5:0]  read1_address,
  output logic [63:0] read1_data
);

  // Both copies take every write, so each read port sees the same contents
  fakeregfile_64x64 u_copy0 (
    .rclk(clk),
    .ren_in(read0_enable),
    .raddr_in(read0_address),
    .rdata_out(read0_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

  fakeregfile_64x64 u_copy1 (
    .rclk(clk),
    .ren_in(read1_enable),
    .raddr_in(read1_address),
    .rdata_out(read1_data),
    .wclk(clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
