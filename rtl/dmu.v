// Demura engine

module dmu #(
  parameter GAMMA_KNOTS = 17
) (
  input          clk,
  input          axi_clk,
  input          rst_n,
  input          axi_rst_n,
  input          scan_en,
  input  [16:0]  scan_in,
  output [16:0]  scan_out,
  input          pix_in_valid,
  input          pix_in_de,
  input          pix_in_hsync,
  input          pix_in_vsync,
  input  [9:0]   pix_in_red,
  input  [9:0]   pix_in_green,
  input  [9:0]   pix_in_blue,
  output reg     pix_out_valid,
  output reg     pix_out_de,
  output reg [9:0] pix_out_red,
  output reg [9:0] pix_out_green,
  output reg [9:0] pix_out_blue,
  input          comp_wr_valid,
  output         comp_wr_ready,
  input          comp_wr_last,
  input  [11:0]  comp_wr_line,
  input  [255:0] comp_wr_data,
  input          sense_in_valid,
  input  [255:0] sense_in_data,
  output         sense_out_valid,
  output [255:0] sense_out_data,
  input          s_axi_awvalid,
  output         s_axi_awready,
  input  [11:0]  s_axi_awaddr,
  input          s_axi_wvalid,
  output         s_axi_wready,
  input  [31:0]  s_axi_wdata,
  input  [3:0]   s_axi_wstrb,
  output         s_axi_bvalid,
  input          s_axi_bready,
  output [1:0]   s_axi_bresp,
  input          s_axi_arvalid,
  output         s_axi_arready,
  input  [11:0]  s_axi_araddr,
  output         s_axi_rvalid,
  input          s_axi_rready,
  output [31:0]  s_axi_rdata,
  output [1:0]   s_axi_rresp
);

  localparam KNOT_BITS = 16 * GAMMA_KNOTS;
  localparam TAP_BITS = 17 * 13;
  localparam MANTISSA_BITS = 16 * 22;
  localparam SHIFT_BITS = 16 * 5;

  // Scan chains are stitched after placement
  assign scan_out = 17'd0;

  // Sequence the core reset
  wire logic_reset;
  wire ports_blocked_next;
  wire core_available;

  dmu_reset_control u_reset_control (
    .clk(clk),
    .rst_n(rst_n),
    .logic_reset(logic_reset),
    .ports_blocked_next(ports_blocked_next),
    .core_available(core_available)
  );

  // Register the input pixel
  reg input_valid;
  reg input_de;
  reg input_vsync;
  reg [9:0] input_red;
  reg [9:0] input_green;
  reg [9:0] input_blue;

  always @(posedge clk) begin
    input_valid <= pix_in_valid;
    input_de <= pix_in_de;
    input_vsync <= pix_in_vsync;
    input_red <= pix_in_red;
    input_green <= pix_in_green;
    input_blue <= pix_in_blue;
  end

  // Track lines and frames
  wire ctrl_enable;
  wire ctrl_terms_off;
  wire [11:0] bank0_line;
  wire [11:0] bank1_line;
  wire [1:0] bank_complete;
  wire read_enable;
  wire read_bank;
  wire [7:0] read_address;
  wire term_neutral;
  wire [3:0] term_index;
  wire [11:0] display_line;
  wire [11:0] fill_line;
  wire fill_change;
  wire [11:0] fill_line_next;
  wire synced;
  wire vblank;
  wire underrun_set;
  wire overrun_set;

  dmu_tracker u_tracker (
    .clk(clk),
    .logic_reset(logic_reset),
    .pixel_valid(input_valid),
    .pixel_de(input_de),
    .pixel_vsync(input_vsync),
    .enable(ctrl_enable),
    .terms_off(ctrl_terms_off),
    .bank0_line(bank0_line),
    .bank1_line(bank1_line),
    .bank_complete(bank_complete),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .term_neutral(term_neutral),
    .term_index(term_index),
    .display_line(display_line),
    .fill_line(fill_line),
    .fill_change(fill_change),
    .fill_line_next(fill_line_next),
    .synced(synced),
    .vblank(vblank),
    .underrun_set(underrun_set),
    .overrun_set(overrun_set)
  );

  // Take compensation beats
  wire [2:0] write_enable;
  wire write_bank;
  wire [7:0] write_address;
  wire [255:0] write_data;
  wire drop_set;

  dmu_fill_port u_fill_port (
    .clk(clk),
    .scan_en(scan_en),
    .logic_reset(logic_reset),
    .ports_blocked_next(ports_blocked_next),
    .comp_wr_valid(comp_wr_valid),
    .comp_wr_ready(comp_wr_ready),
    .comp_wr_last(comp_wr_last),
    .comp_wr_line(comp_wr_line),
    .comp_wr_data(comp_wr_data),
    .fill_line(fill_line),
    .fill_change(fill_change),
    .fill_line_next(fill_line_next),
    .write_enable(write_enable),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .bank0_line(bank0_line),
    .bank1_line(bank1_line),
    .bank_complete(bank_complete),
    .drop_set(drop_set)
  );

  // Serve AXI accesses
  wire request;
  wire request_write;
  wire [9:0] request_address;
  wire [31:0] request_data;
  wire acknowledge;
  wire acknowledge_error;
  wire [31:0] acknowledge_data;

  dmu_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .axi_rst_n(axi_rst_n),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data),
    .core_available(core_available)
  );

  // Hold the registers and tables
  wire [3*KNOT_BITS-1:0] knots;
  wire [3*TAP_BITS-1:0] taps;
  wire [3*MANTISSA_BITS-1:0] recip_mantissa;
  wire [3*SHIFT_BITS-1:0] recip_shift;
  wire [3*13-1:0] threshold;

  dmu_config #(
    .GAMMA_KNOTS(GAMMA_KNOTS)
  ) u_config (
    .clk(clk),
    .scan_en(scan_en),
    .logic_reset(logic_reset),
    .core_available(core_available),
    .request(request),
    .request_write(request_write),
    .request_address(request_address),
    .request_data(request_data),
    .acknowledge(acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_data(acknowledge_data),
    .pixel_valid(input_valid),
    .pixel_de(input_de),
    .vblank(vblank),
    .synced(synced),
    .display_line(display_line),
    .fill_line(fill_line),
    .drop_set(drop_set),
    .underrun_set(underrun_set),
    .overrun_set(overrun_set),
    .ctrl_enable(ctrl_enable),
    .ctrl_terms_off(ctrl_terms_off),
    .knots(knots),
    .taps(taps),
    .recip_mantissa(recip_mantissa),
    .recip_shift(recip_shift),
    .threshold(threshold)
  );

  // Carry valid and data enable to the lane outputs
  reg transport_valid;
  reg transport_de;
  wire lane_valid;
  wire lane_de;

  always @(posedge clk) begin
    transport_valid <= input_valid;
    transport_de <= input_de;
  end

  dmu_delay #(
    .DEPTH(29),
    .WIDTH(2)
  ) u_valid_delay (
    .clk(clk),
    .data_in({transport_valid, transport_de}),
    .data_out({lane_valid, lane_de})
  );

  // Run the three color lanes
  wire [9:0] red_code;
  wire [9:0] green_code;
  wire [9:0] blue_code;

  dmu_color #(
    .GAMMA_KNOTS(GAMMA_KNOTS)
  ) u_red (
    .clk(clk),
    .scan_en(scan_en),
    .code(input_red),
    .bypass(~ctrl_enable),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_enable(write_enable[0]),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .term_neutral(term_neutral),
    .term_index(term_index),
    .knots(knots[0 +: KNOT_BITS]),
    .taps(taps[0 +: TAP_BITS]),
    .recip_mantissa(recip_mantissa[0 +: MANTISSA_BITS]),
    .recip_shift(recip_shift[0 +: SHIFT_BITS]),
    .threshold(threshold[12:0]),
    .code_out(red_code)
  );

  dmu_color #(
    .GAMMA_KNOTS(GAMMA_KNOTS)
  ) u_green (
    .clk(clk),
    .scan_en(scan_en),
    .code(input_green),
    .bypass(~ctrl_enable),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_enable(write_enable[1]),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .term_neutral(term_neutral),
    .term_index(term_index),
    .knots(knots[KNOT_BITS +: KNOT_BITS]),
    .taps(taps[TAP_BITS +: TAP_BITS]),
    .recip_mantissa(recip_mantissa[MANTISSA_BITS +: MANTISSA_BITS]),
    .recip_shift(recip_shift[SHIFT_BITS +: SHIFT_BITS]),
    .threshold(threshold[25:13]),
    .code_out(green_code)
  );

  dmu_color #(
    .GAMMA_KNOTS(GAMMA_KNOTS)
  ) u_blue (
    .clk(clk),
    .scan_en(scan_en),
    .code(input_blue),
    .bypass(~ctrl_enable),
    .read_enable(read_enable),
    .read_bank(read_bank),
    .read_address(read_address),
    .write_enable(write_enable[2]),
    .write_bank(write_bank),
    .write_address(write_address),
    .write_data(write_data),
    .term_neutral(term_neutral),
    .term_index(term_index),
    .knots(knots[2*KNOT_BITS +: KNOT_BITS]),
    .taps(taps[2*TAP_BITS +: TAP_BITS]),
    .recip_mantissa(recip_mantissa[2*MANTISSA_BITS +: MANTISSA_BITS]),
    .recip_shift(recip_shift[2*SHIFT_BITS +: SHIFT_BITS]),
    .threshold(threshold[38:26]),
    .code_out(blue_code)
  );

  // Pad the output to 48 stages
  wire [31:0] padded;

  dmu_delay #(
    .DEPTH(15),
    .WIDTH(32)
  ) u_padding (
    .clk(clk),
    .data_in({lane_valid, lane_de, blue_code, green_code, red_code}),
    .data_out(padded)
  );

  // Register the output near the east pins
  reg [31:0] output_transport;

  always @(posedge clk) begin
    output_transport <= padded;
  end

  wire output_valid = output_transport[31];
  wire output_active = output_transport[31] & output_transport[30];

  always @(posedge clk) begin
    pix_out_valid <= output_valid;
    pix_out_de <= output_active;
    pix_out_red <= output_active ? output_transport[9:0] : 10'd0;
    pix_out_green <= output_active ? output_transport[19:10] : 10'd0;
    pix_out_blue <= output_active ? output_transport[29:20] : 10'd0;
  end

  // Pass the sense bus through
  dmu_sense u_sense (
    .clk(clk),
    .scan_en(scan_en),
    .sense_in_valid(sense_in_valid),
    .sense_in_data(sense_in_data),
    .sense_out_valid(sense_out_valid),
    .sense_out_data(sense_out_data)
  );

endmodule
