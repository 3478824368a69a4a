// Interrupt monitor

`timescale 1ns / 1ps

module aida_irq_monitor (
  input  logic clk,
  input  logic check_enable,
  input  logic irq
);

  int unsigned rises = 0;
  int unsigned falls = 0;
  int unsigned errors = 0;
  longint unsigned cycle = 0;
  longint unsigned last_rise_cycle = 0;
  logic        previous = 1'b0;

  // Set by the test while no enabled interrupt can be pending
  bit          expect_low = 0;

  always @(negedge clk) begin
    cycle++;
    if (check_enable) begin
      if ($isunknown(irq)) begin
        errors++;
        if (errors <= 5)
          $display("%t IRQ ERROR: irq is unknown", $realtime);
      end else begin
        if (irq && !previous) begin
          rises++;
          last_rise_cycle = cycle;
        end
        if (!irq && previous)
          falls++;
        if (irq && expect_low) begin
          errors++;
          if (errors <= 5)
            $display("%t IRQ ERROR: irq asserted with no enabled status bit", $realtime);
        end
      end
      previous = irq;
    end else begin
      previous = 1'b0;
    end
  end

endmodule
