// SRAM stand-in for the write data proof

module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output [255:0] rd_out;
  input [7:0] addr_in;
  input we_in;
  input [255:0] wd_in;
  input clk;
  input ce_in;

  // Return any data
  assign rd_out = $anyseq;

  // Check that a write sees the same data as in the cycle before
  // The edge count skips the first two edges, whose previous data comes from the unknown start state.
  reg [1:0] edges = 2'd0;
  reg [255:0] data_before;

  always @(posedge clk) begin
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    data_before <= wd_in;
    if (edges >= 2'd2 && ce_in && we_in) begin
      assert (wd_in == data_before);
    end
    cover (edges >= 2'd2 && ce_in && we_in);
  end

endmodule
