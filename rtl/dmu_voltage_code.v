// Voltage to code

module dmu_voltage_code (
  input              clk,
  input  [12:0]      voltage,
  input  [17*13-1:0] taps,
  input  [16*22-1:0] recip_mantissa,
  input  [16*5-1:0]  recip_shift,
  input              bypass,
  input  [9:0]       pixel_code,
  output reg [9:0]   code
);

  // Compare the voltage with every tap
  // Every excess is formed here and clamped at zero, which leaves the next
  // stage to count and select.
  reg [16*13-1:0] excess_1;
  reg [15:1] reached_1;
  reg        below_1;
  reg        above_1;
  integer    i;

  always @(posedge clk) begin
    for (i = 0; i < 16; i = i + 1) begin
      if (voltage < taps[13*i +: 13])
        excess_1[13*i +: 13] <= 13'd0;
      else
        excess_1[13*i +: 13] <= voltage - taps[13*i +: 13];
    end
    for (i = 1; i < 16; i = i + 1)
      reached_1[i] <= voltage >= taps[13*i +: 13];
    below_1 <= voltage < taps[12:0];
    above_1 <= voltage >= taps[16*13 +: 13];
  end

  // Count the taps reached and select that segment
  // The segment is a count, not a search. Taps that do not rise still give
  // a defined result.
  function [3:0] count_reached;
    input [15:1] reached;
    integer n;
    begin
      count_reached = 4'd0;
      for (n = 1; n < 16; n = n + 1)
        count_reached = count_reached + {3'd0, reached[n]};
    end
  endfunction

  wire [3:0] segment = count_reached(reached_1);

  reg [12:0] excess_2;
  reg [21:0] mantissa_2;
  reg [4:0]  shift_2;
  reg [3:0]  segment_2;
  reg        below_2;
  reg        above_2;

  always @(posedge clk) begin
    excess_2 <= excess_1[13*segment +: 13];
    mantissa_2 <= recip_mantissa[22*segment +: 22];
    shift_2 <= recip_shift[5*segment +: 5];
    segment_2 <= segment;
    below_2 <= below_1;
    above_2 <= above_1;
  end

  // Reduce the partial products to a sum row and a carry row
  // The product crosses this register in carry-save form, which keeps carry
  // chains out of the stage. Both rows stay below 2^35 because the product
  // does.
  function [71:0] carry_save;
    input [35:0] a;
    input [35:0] b;
    input [35:0] c;
    reg   [35:0] majority;
    begin
      majority = (a & b) | (a & c) | (b & c);
      carry_save = {majority[34:0], 1'b0, a ^ b ^ c};
    end
  endfunction

  // Form one row per excess bit
  wire [35:0] row [0:12];

  genvar r;
  generate
    for (r = 0; r < 13; r = r + 1) begin : partial
      assign row[r] = {14'd0, mantissa_2 & {22{excess_2[r]}}} << r;
    end
  endgenerate

  // Reduce thirteen rows in five levels
  wire [71:0] first_0 = carry_save(row[0], row[1], row[2]);
  wire [71:0] first_1 = carry_save(row[3], row[4], row[5]);
  wire [71:0] first_2 = carry_save(row[6], row[7], row[8]);
  wire [71:0] first_3 = carry_save(row[9], row[10], row[11]);
  wire [71:0] second_0 = carry_save(first_0[35:0], first_0[71:36], first_1[35:0]);
  wire [71:0] second_1 = carry_save(first_1[71:36], first_2[35:0], first_2[71:36]);
  wire [71:0] second_2 = carry_save(first_3[35:0], first_3[71:36], row[12]);
  wire [71:0] third_0 = carry_save(second_0[35:0], second_0[71:36], second_1[35:0]);
  wire [71:0] third_1 = carry_save(second_1[71:36], second_2[35:0], second_2[71:36]);
  wire [71:0] fourth = carry_save(third_0[35:0], third_0[71:36], third_1[35:0]);
  wire [71:0] fifth = carry_save(fourth[35:0], fourth[71:36], third_1[71:36]);

  reg [34:0] sum_3;
  reg [34:0] carry_3;
  reg [4:0]  shift_3;
  reg [3:0]  segment_3;
  reg        below_3;
  reg        above_3;

  always @(posedge clk) begin
    sum_3 <= fifth[34:0];
    carry_3 <= fifth[70:36];
    shift_3 <= shift_2;
    segment_3 <= segment_2;
    below_3 <= below_2;
    above_3 <= above_2;
  end

  // Add the two rows and the rounding half
  wire [35:0] rounding = (36'd1 << shift_3) >> 1;

  reg [35:0] sum_4;
  reg [4:0]  shift_4;
  reg [3:0]  segment_4;
  reg        below_4;
  reg        above_4;

  always @(posedge clk) begin
    sum_4 <= {1'b0, sum_3} + {1'b0, carry_3} + rounding;
    shift_4 <= shift_3;
    segment_4 <= segment_3;
    below_4 <= below_3;
    above_4 <= above_3;
  end

  // Shift down and flag a result beyond ten bits
  wire [35:0] scaled = sum_4 >> shift_4;

  reg [9:0] interpolation_5;
  reg       overflow_5;
  reg [3:0] segment_5;
  reg       below_5;
  reg       above_5;

  always @(posedge clk) begin
    interpolation_5 <= scaled[9:0];
    overflow_5 <= |scaled[35:10];
    segment_5 <= segment_4;
    below_5 <= below_4;
    above_5 <= above_4;
  end

  // Add the segment base, clamp and select the bypass code
  wire [10:0] assembled = {segment_5, 6'd0} + interpolation_5;

  always @(posedge clk) begin
    if (bypass)
      code <= pixel_code;
    else if (below_5)
      code <= 10'd0;
    else if (above_5 || overflow_5 || assembled[10])
      code <= 10'd1023;
    else
      code <= assembled[9:0];
  end

endmodule
