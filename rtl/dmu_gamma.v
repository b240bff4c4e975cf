// Inverse gamma

module dmu_gamma #(
  parameter KNOTS = 33
) (
  input                     clk,
  input      [9:0]          code,
  input      [16*KNOTS-1:0] knots,
  output reg [15:0]         current
);

  // Find the base-2 logarithm
  function integer log2;
    input integer value;
    integer remaining;
    begin
      log2 = 0;
      for (remaining = value; remaining > 1; remaining = remaining / 2)
        log2 = log2 + 1;
    end
  endfunction

  localparam FRACTION_BITS = log2(1024 / (KNOTS - 1));
  localparam SEGMENT_BITS = 10 - FRACTION_BITS;

  // Split the code into segment and offset
  wire [SEGMENT_BITS-1:0] segment = code[9:FRACTION_BITS];
  wire [FRACTION_BITS-1:0] fraction = code[FRACTION_BITS-1:0];
  wire [16*KNOTS-17:0] upper_knots = knots[16*KNOTS-1:16];

  // Select the knots around the code
  reg [15:0] lower_1;
  reg [15:0] upper_1;
  reg [FRACTION_BITS-1:0] fraction_1;

  always @(posedge clk) begin
    lower_1 <= knots[16*segment +: 16];
    upper_1 <= upper_knots[16*segment +: 16];
    fraction_1 <= fraction;
  end

  // Take the rise over the segment
  reg signed [16:0] rise_2;
  reg [15:0] lower_2;
  reg [FRACTION_BITS-1:0] fraction_2;

  always @(posedge clk) begin
    rise_2 <= $signed({1'b0, upper_1}) - $signed({1'b0, lower_1});
    lower_2 <= lower_1;
    fraction_2 <= fraction_1;
  end

  // Scale the rise by both halves of the offset
  localparam LOW_BITS = (FRACTION_BITS + 1) / 2;
  localparam HIGH_BITS = FRACTION_BITS - LOW_BITS;

  reg signed [LOW_BITS+16:0]  product_low_3;
  reg        [HIGH_BITS+15:0] product_high_3;
  reg [15:0] lower_3;

  always @(posedge clk) begin
    product_low_3 <= rise_2 * $signed({1'b0, fraction_2[LOW_BITS-1:0]});
    product_high_3 <= rise_2 * $signed({1'b0, fraction_2[FRACTION_BITS-1:LOW_BITS]});
    lower_3 <= lower_2;
  end

  // Add the scaled rise to the lower knot and floor
  // The sum is formed with FRACTION_BITS bits below the knot's LSB, and
  // dropping them floors toward minus infinity. It is taken modulo
  // 2^(FRACTION_BITS+16), which is exact because the result always lies
  // between the two knots.
  wire [FRACTION_BITS+15:0] lower_term = {lower_3, {FRACTION_BITS{1'b0}}};
  wire [FRACTION_BITS+15:0] low_term = {{(HIGH_BITS-1){product_low_3[LOW_BITS+16]}}, product_low_3};
  wire [FRACTION_BITS+15:0] high_term = {product_high_3, {LOW_BITS{1'b0}}};
  wire [FRACTION_BITS+15:0] total = lower_term + low_term + high_term;

  always @(posedge clk)
    current <= total[FRACTION_BITS +: 16];

endmodule
