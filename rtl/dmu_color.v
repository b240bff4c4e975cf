// Color datapath

module dmu_color #(
  parameter GAMMA_KNOTS = 17
) (
  input                       clk,
  input                       scan_en,
  input  [9:0]                code,
  input                       bypass,
  input                       read_enable,
  input                       read_bank,
  input  [7:0]                read_address,
  input                       write_enable,
  input                       write_bank,
  input  [7:0]                write_address,
  input  [255:0]              write_data,
  input                       term_neutral,
  input  [3:0]                term_index,
  input  [16*GAMMA_KNOTS-1:0] knots,
  input  [17*13-1:0]          taps,
  input  [16*22-1:0]          recip_mantissa,
  input  [16*5-1:0]           recip_shift,
  input  [12:0]               threshold,
  output [9:0]                code_out
);

  // Register the pixel near the lane
  reg [9:0] transport_code;
  reg transport_bypass;

  // Keep the bypass register in every color, since synthesis would merge the three copies
  (* keep *)
  always @(posedge clk) begin
    transport_code <= code;
    transport_bypass <= bypass;
  end

  // Fetch the terms
  wire [7:0] mobility;
  wire [7:0] offset;

  dmu_term_store u_store (
    .clk(clk),
    .scan_en(scan_en),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .term_neutral(term_neutral),
    .term_index(term_index),
    .mobility(mobility),
    .offset(offset)
  );

  // Correct the code
  dmu_lane #(
    .GAMMA_KNOTS(GAMMA_KNOTS)
  ) u_lane (
    .clk(clk),
    .code_in(transport_code),
    .bypass_in(transport_bypass),
    .mobility_in(mobility),
    .offset_in(offset),
    .knots(knots),
    .taps(taps),
    .recip_mantissa(recip_mantissa),
    .recip_shift(recip_shift),
    .threshold(threshold),
    .code_out(code_out)
  );

endmodule
