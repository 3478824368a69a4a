// Iterative divider

module aida_fe_div (
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        start,
  input  logic [1:0]  start_thread,
  input  logic [31:0] dividend,
  input  logic [31:0] divisor,
  input  logic        signed_op,
  input  logic        remainder_op,
  input  logic        consume,
  output logic        busy,
  output logic        ready,
  output logic [1:0]  owner,
  output logic [31:0] result
);

  logic        gclk;
  logic        busy_q;
  logic        ready_q;
  logic [1:0]  owner_q;
  logic [5:0]  count_q;
  logic [33:0] remainder_q;
  logic [31:0] quotient_q;
  logic [31:0] divisor_q;
  logic        negate_quotient_q;
  logic        negate_remainder_q;
  logic        remainder_op_q;
  logic [31:0] result_q;
  logic        dividend_negative;
  logic        divisor_negative;
  logic [33:0] shifted;
  logic [33:0] next_remainder;
  logic        fix_step;
  logic        remainder_negative;
  logic        negate;
  logic [31:0] fix_value;
  logic [31:0] fix_addend;
  logic [1:0]  fix_carry;

  // Gate the datapath while no division runs
  aida_clock_gate u_gate (
    .clk(clk_core),
    .enable(start | busy_q),
    .test_mode(test_mode),
    .rst_n(rst_n),
    .gclk(gclk)
  );

  assign dividend_negative = signed_op & dividend[31];
  assign divisor_negative = signed_op & divisor[31];

  // Pick add or subtract from the sign flop alone, so that no result select follows the adder.
  assign shifted = {remainder_q[32:0], quotient_q[31]};
  assign next_remainder = remainder_q[33] ? shifted + {2'b00, divisor_q} : shifted - {2'b00, divisor_q};
  assign fix_step = busy_q && count_q == 6'd0;

  // Correct a negative remainder and apply the sign in one sum
  assign remainder_negative = remainder_q[33];
  assign negate = remainder_op_q ? negate_remainder_q : negate_quotient_q;

  always_comb begin
    if (remainder_op_q) begin
      fix_value = negate ? ~remainder_q[31:0] : remainder_q[31:0];
      fix_addend = remainder_negative ? (negate ? ~divisor_q : divisor_q) : 32'd0;
      fix_carry = negate ? (remainder_negative ? 2'd2 : 2'd1) : 2'd0;
    end else begin
      fix_value = negate ? ~quotient_q : quotient_q;
      fix_addend = 32'd0;
      fix_carry = {1'b0, negate};
    end
  end

  // Run 32 steps, then the fix step
  always_ff @(posedge gclk) begin
    if (start) begin
      remainder_q <= 34'd0;
      quotient_q <= dividend_negative ? -dividend : dividend;
      divisor_q <= divisor_negative ? -divisor : divisor;
      negate_quotient_q <= (dividend_negative ^ divisor_negative) && divisor != 32'd0;
      negate_remainder_q <= dividend_negative;
      remainder_op_q <= remainder_op;
      count_q <= 6'd32;
    end else if (busy_q && !fix_step) begin
      remainder_q <= next_remainder;
      quotient_q <= {quotient_q[30:0], !next_remainder[33]};
      count_q <= count_q - 6'd1;
    end else if (fix_step) begin
      result_q <= fix_value + fix_addend + 32'(fix_carry);
    end
  end

  // Track the owner until it takes the result
  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      ready_q <= 1'b0;
      owner_q <= 2'd0;
    end else begin
      if (start) begin
        busy_q <= 1'b1;
        owner_q <= start_thread;
      end else if (fix_step) begin
        busy_q <= 1'b0;
        ready_q <= 1'b1;
      end else if (consume) begin
        ready_q <= 1'b0;
      end
    end
  end

  assign busy = busy_q;
  assign ready = ready_q;
  assign owner = owner_q;
  assign result = result_q;

endmodule
