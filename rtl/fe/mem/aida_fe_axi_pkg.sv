// AXI4 burst address helpers

package aida_fe_axi_pkg;

  // Address of the next beat of a burst
  function automatic logic [13:0] next_address(
    input logic [13:0] address,
    input logic [2:0]  size,
    input logic [1:0]  burst,
    input logic [11:0] wrap_mask
  );
    logic [13:0] step;
    logic [13:0] incremented;
    logic [13:0] wrap;
    step = 14'd1 << size;
    incremented = (address & ~(step - 14'd1)) + step;
    wrap = {2'b00, wrap_mask};
    case (burst)
      2'b00: next_address = address;
      2'b10: next_address = (address & ~wrap) | (incremented & wrap);
      default: next_address = incremented;
    endcase
  endfunction

  // Byte lanes of a beat, an unaligned first beat starts at its address
  function automatic logic [15:0] beat_lanes(
    input logic [3:0] offset,
    input logic [2:0] size
  );
    logic [15:0] span;
    logic [3:0]  aligned;
    case (size)
      3'd0: span = 16'h0001;
      3'd1: span = 16'h0003;
      3'd2: span = 16'h000F;
      3'd3: span = 16'h00FF;
      default: span = 16'hFFFF;
    endcase
    aligned = offset & ~(4'((5'd1 << size) - 5'd1));
    beat_lanes = (span << aligned) & (16'hFFFF << offset);
  endfunction

endpackage
