// Threshold sum

module dmu_lane_threshold (
  input             clk,
  input      [11:0] root,
  input      [7:0]  offset,
  input      [12:0] threshold,
  output reg [12:0] voltage
);

  // Add the threshold and four times the signed offset
  wire signed [14:0] root_term = {3'b000, root};
  wire signed [14:0] threshold_term = {2'b00, threshold};
  wire signed [14:0] offset_term = {{5{offset[7]}}, offset, 2'b00};
  wire signed [14:0] sum = root_term + threshold_term + offset_term;

  // Saturate to 0 .. 8191
  always @(posedge clk) begin
    if (sum < 0)
      voltage <= 13'd0;
    else if (sum > 15'sd8191)
      voltage <= 13'd8191;
    else
      voltage <= sum[12:0];
  end

endmodule
