// Color lane

module dmu_lane #(
  parameter GAMMA_KNOTS = 17
) (
  input                       clk,
  input  [9:0]                code_in,
  input                       bypass_in,
  input  [7:0]                mobility_in,
  input  [7:0]                offset_in,
  input  [16*GAMMA_KNOTS-1:0] knots,
  input  [17*13-1:0]          taps,
  input  [16*22-1:0]          recip_mantissa,
  input  [16*5-1:0]           recip_shift,
  input  [12:0]               threshold,
  output [9:0]                code_out
);

  wire [15:0] current;
  wire [23:0] quotient;
  wire [11:0] root;
  wire [7:0]  offset;
  wire [12:0] voltage;
  wire [10:0] pixel;

  // Look up the target current, stages 1 to 4
  dmu_gamma #(
    .KNOTS (GAMMA_KNOTS)
  ) gamma (
    .clk     (clk),
    .code    (code_in),
    .knots   (knots),
    .current (current)
  );

  // Divide by the mobility ratio, stages 5 to 16
  // The term arrives four cycles after the code, together with the current.
  dmu_divider divider (
    .clk      (clk),
    .current  (current),
    .mobility (mobility_in),
    .quotient (quotient)
  );

  // Take the square root, stages 17 to 22
  dmu_sqrt sqrt (
    .clk    (clk),
    .square (quotient),
    .root   (root)
  );

  // Add the threshold and offset, stage 23
  // The offset enters with the term at stage 4 and waits for the root.
  dmu_lane_delay #(
    .WIDTH (8),
    .DEPTH (18)
  ) offset_delay (
    .clk      (clk),
    .data_in  (offset_in),
    .data_out (offset)
  );

  dmu_lane_threshold threshold_sum (
    .clk       (clk),
    .root      (root),
    .offset    (offset),
    .threshold (threshold),
    .voltage   (voltage)
  );

  // Map the voltage to a code, stages 24 to 29
  // The bypass select sits in stage 29, and the input code waits for it.
  dmu_lane_delay #(
    .WIDTH (11),
    .DEPTH (28)
  ) pixel_delay (
    .clk      (clk),
    .data_in  ({bypass_in, code_in}),
    .data_out (pixel)
  );

  dmu_voltage_code voltage_code (
    .clk            (clk),
    .voltage        (voltage),
    .taps           (taps),
    .recip_mantissa (recip_mantissa),
    .recip_shift    (recip_shift),
    .bypass         (pixel[10]),
    .pixel_code     (pixel[9:0]),
    .code           (code_out)
  );

endmodule
