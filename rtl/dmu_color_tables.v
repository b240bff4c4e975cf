// Lane tables of one color

module dmu_color_tables #(
  parameter GAMMA_KNOTS = 17,
  parameter SLOTS = 33
) (
  input                         clk,
  input                         scan_en,
  input                         select_knot,
  input                         select_tap,
  input                         select_recip,
  input                         select_threshold,
  input      [SLOTS-1:0]        select_slot,
  input                         write_enable,
  input      [31:0]             write_data,
  output reg [31:0]             read_data,
  output     [16*GAMMA_KNOTS-1:0] knots,
  output     [17*13-1:0]        taps,
  output     [16*22-1:0]        recip_mantissa,
  output     [16*5-1:0]         recip_shift,
  output     [12:0]             threshold
);

  localparam TAPS = 17;
  localparam RECIPS = 16;

  genvar i;

  // Hold the knots
  generate
    for (i = 0; i < GAMMA_KNOTS; i = i + 1) begin : g_knot
      dmu_gated_register #(
        .WIDTH(16)
      ) u_knot (
        .clk(clk),
        .enable(write_enable & select_knot & select_slot[i]),
        .test_enable(scan_en),
        .data_in(write_data[15:0]),
        .data_out(knots[16*i +: 16])
      );
    end
  endgenerate

  // Hold the taps
  generate
    for (i = 0; i < TAPS; i = i + 1) begin : g_tap
      dmu_gated_register #(
        .WIDTH(13)
      ) u_tap (
        .clk(clk),
        .enable(write_enable & select_tap & select_slot[i]),
        .test_enable(scan_en),
        .data_in(write_data[12:0]),
        .data_out(taps[13*i +: 13])
      );
    end
  endgenerate

  // Hold the reciprocals
  generate
    for (i = 0; i < RECIPS; i = i + 1) begin : g_recip
      dmu_gated_register #(
        .WIDTH(27)
      ) u_recip (
        .clk(clk),
        .enable(write_enable & select_recip & select_slot[i]),
        .test_enable(scan_en),
        .data_in({write_data[28:24], write_data[21:0]}),
        .data_out({recip_shift[5*i +: 5], recip_mantissa[22*i +: 22]})
      );
    end
  endgenerate

  // Hold the threshold
  dmu_gated_register #(
    .WIDTH(13)
  ) u_threshold (
    .clk(clk),
    .enable(write_enable & select_threshold),
    .test_enable(scan_en),
    .data_in(write_data[12:0]),
    .data_out(threshold)
  );

  // Select the table word to read
  integer k;
  reg [31:0] read_value;

  always @(*) begin
    read_value = {19'd0, {13{select_threshold}} & threshold};
    for (k = 0; k < GAMMA_KNOTS; k = k + 1) begin
      read_value = read_value | {16'd0, {16{select_knot & select_slot[k]}} & knots[16*k +: 16]};
    end
    for (k = 0; k < TAPS; k = k + 1) begin
      read_value = read_value | {19'd0, {13{select_tap & select_slot[k]}} & taps[13*k +: 13]};
    end
    for (k = 0; k < RECIPS; k = k + 1) begin
      read_value = read_value | {3'd0, {5{select_recip & select_slot[k]}} & recip_shift[5*k +: 5], 2'd0, {22{select_recip & select_slot[k]}} & recip_mantissa[22*k +: 22]};
    end
  end

  // Register the read word
  always @(posedge clk) begin
    read_data <= read_value;
  end

endmodule
