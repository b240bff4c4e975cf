// Mobility divider

module dmu_divider (
  input         clk,
  input  [15:0] current,
  input  [7:0]  mobility,
  output [23:0] quotient
);

  // Take two quotient bits at once
  // The three trial subtractions run side by side, which leaves one carry
  // chain in a stage instead of two in series. This equals two restoring
  // steps because the remainder stays below the divisor.
  function [10:0] divide_digit;
    input [8:0] remainder;
    input [1:0] dividend_bits;
    input [8:0] divisor;
    reg   [10:0] partial;
    reg   [11:0] less_one;
    reg   [11:0] less_two;
    reg   [11:0] less_three;
    begin
      partial = {remainder, dividend_bits};
      less_one = {1'b0, partial} - {3'b000, divisor};
      less_two = {1'b0, partial} - {2'b00, divisor, 1'b0};
      less_three = {1'b0, partial} - {3'b000, divisor} - {2'b00, divisor, 1'b0};
      if (!less_three[11])
        divide_digit = {2'd3, less_three[8:0]};
      else if (!less_two[11])
        divide_digit = {2'd2, less_two[8:0]};
      else if (!less_one[11])
        divide_digit = {2'd1, less_one[8:0]};
      else
        divide_digit = {2'd0, partial[8:0]};
    end
  endfunction

  // Divide two bits a stage
  // The quotient of current * 2^15 fits in 24 bits, and the division
  // therefore starts with current[15:9] as the remainder. Bits 8 to 0 of the
  // current come down over the first five stages, zeros after them.
  genvar j;
  generate
    for (j = 0; j < 12; j = j + 1) begin : stage
      wire [8:0] remainder_in;
      wire [7:0] mobility_in;
      wire [1:0] dividend_in;
      wire [2*j+1:0] quotient_next;

      // Form the divisor and the next digit
      wire [8:0]  divisor = 9'd128 + mobility_in;
      wire [10:0] digit = divide_digit(remainder_in, dividend_in, divisor);

      // Take the previous stage
      if (j == 0) begin : head
        assign remainder_in = {2'b00, current[15:9]};
        assign mobility_in = mobility;
        assign dividend_in = current[8:7];
        assign quotient_next = digit[10:9];
      end else begin : body
        assign remainder_in = stage[j-1].carry.remainder;
        assign mobility_in = stage[j-1].carry.mobility_code;
        assign quotient_next = {stage[j-1].quotient_bits, digit[10:9]};
      end

      // Bring down the dividend bits
      if (j > 0 && j < 4) begin : middle_bits
        assign dividend_in = stage[j-1].pending.dividend[8-2*j -: 2];
      end else if (j == 4) begin : last_bit
        assign dividend_in = {stage[j-1].pending.dividend[0], 1'b0};
      end else if (j > 4) begin : zero_bits
        assign dividend_in = 2'b00;
      end

      // Collect the quotient bits
      reg [2*j+1:0] quotient_bits;

      always @(posedge clk)
        quotient_bits <= quotient_next;

      // Keep the remainder and divisor for the next stage
      if (j < 11) begin : carry
        reg [8:0] remainder;
        reg [7:0] mobility_code;

        always @(posedge clk) begin
          remainder <= digit[8:0];
          mobility_code <= mobility_in;
        end
      end

      // Keep the dividend bits not yet brought down
      if (j < 4) begin : pending
        wire [6-2*j:0] dividend_next;
        reg  [6-2*j:0] dividend;

        if (j == 0) begin : head
          assign dividend_next = current[6:0];
        end else begin : body
          assign dividend_next = stage[j-1].pending.dividend[6-2*j:0];
        end

        always @(posedge clk)
          dividend <= dividend_next;
      end
    end
  endgenerate

  assign quotient = stage[11].quotient_bits;

endmodule
