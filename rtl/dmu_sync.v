// Two-flop synchronizer

module dmu_sync (
  input  clk,
  input  data_in,
  output data_out
);

  reg first_stage;
  reg second_stage;

  // Sample twice
  always @(posedge clk) begin
    first_stage <= data_in;
    second_stage <= first_stage;
  end

  assign data_out = second_stage;

endmodule
