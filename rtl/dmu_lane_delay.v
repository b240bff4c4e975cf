// Lane delay line

module dmu_lane_delay #(
  parameter WIDTH = 1,
  parameter DEPTH = 1
) (
  input              clk,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  genvar j;
  generate
    for (j = 0; j < DEPTH; j = j + 1) begin : stage
      wire [WIDTH-1:0] data_next;
      reg  [WIDTH-1:0] data;

      if (j == 0) begin : head
        assign data_next = data_in;
      end else begin : body
        assign data_next = stage[j-1].data;
      end

      always @(posedge clk)
        data <= data_next;
    end
  endgenerate

  assign data_out = stage[DEPTH-1].data;

endmodule
