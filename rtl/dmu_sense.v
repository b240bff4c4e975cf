// Sense data pass-through

module dmu_sense (
  input          clk,
  input          scan_en,
  input          sense_in_valid,
  input  [255:0] sense_in_data,
  output         sense_out_valid,
  output [255:0] sense_out_data
);

  reg entry_valid;
  reg exit_valid;
  wire [255:0] entry_data;

  // Register the entry stage by the south pins
  always @(posedge clk) begin
    entry_valid <= sense_in_valid;
  end

  dmu_gated_register #(
    .WIDTH(256)
  ) u_entry_data (
    .clk(clk),
    .enable(sense_in_valid),
    .test_enable(scan_en),
    .data_in(sense_in_data),
    .data_out(entry_data)
  );

  // Register the exit stage by the north pins
  always @(posedge clk) begin
    exit_valid <= entry_valid;
  end

  dmu_gated_register #(
    .WIDTH(256)
  ) u_exit_data (
    .clk(clk),
    .enable(entry_valid),
    .test_enable(scan_en),
    .data_in(entry_data),
    .data_out(sense_out_data)
  );

  assign sense_out_valid = exit_valid;

endmodule
