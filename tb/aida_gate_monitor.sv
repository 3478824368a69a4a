// Clock gates open in reset

`timescale 1ns / 1ps

module aida_gate_monitor (
  input logic CLK,
  input logic ENA,
  input logic SE
);

  int unsigned closed_edges = 0;

  // Sample at the falling edge, where the gate latch is transparent
  always @(negedge CLK) begin
    if (aida_tb.dut.core_rst_sync_n === 1'b0 && ENA !== 1'b1 && SE !== 1'b1) begin
      closed_edges++;
      if (closed_edges <= 4)
        aida_tb.fail($sformatf("clock gate %m closed in the core reset (ENA %b)", ENA));
    end
  end

endmodule

bind ICGx1_ASAP7_75t_R aida_gate_monitor gate_monitor (.CLK(CLK), .ENA(ENA), .SE(SE));
