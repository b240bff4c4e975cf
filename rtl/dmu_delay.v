// Register delay line

module dmu_delay #(
  parameter DEPTH = 1,
  parameter WIDTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  wire [WIDTH*(DEPTH+1)-1:0] chain;

  assign chain[WIDTH-1:0] = data_in;

  genvar i;
  generate
    for (i = 0; i < DEPTH; i = i + 1) begin : g_stage
      reg [WIDTH-1:0] value;

      always @(posedge clk) begin
        value <= chain[WIDTH*i +: WIDTH];
      end

      assign chain[WIDTH*(i+1) +: WIDTH] = value;
    end
  endgenerate

  assign data_out = chain[WIDTH*DEPTH +: WIDTH];

endmodule
