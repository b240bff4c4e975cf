// Clock-gated register

module dmu_gated_register #(
  parameter WIDTH = 16
) (
  input                  clk,
  input                  enable,
  input                  test_enable,
  input      [WIDTH-1:0] data_in,
  output reg [WIDTH-1:0] data_out
);

  wire gated_clk;

  dmu_clock_gate u_gate (
    .clk(clk),
    .enable(enable),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always @(posedge gated_clk) begin
    data_out <= data_in;
  end

endmodule
