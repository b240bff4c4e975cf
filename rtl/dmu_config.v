// Configuration registers and tables

module dmu_config #(
  parameter GAMMA_KNOTS = 17
) (
  input                             clk,
  input                             scan_en,
  input                             logic_reset,
  input                             core_available,
  input                             request,
  input                             request_write,
  input      [9:0]                  request_address,
  input      [31:0]                 request_data,
  output reg                        acknowledge,
  output reg                        acknowledge_error,
  output reg [31:0]                 acknowledge_data,
  input                             pixel_valid,
  input                             pixel_de,
  input                             vblank,
  input                             synced,
  input      [11:0]                 display_line,
  input      [11:0]                 fill_line,
  input                             drop_set,
  input                             underrun_set,
  input                             overrun_set,
  output reg                        ctrl_enable,
  output reg                        ctrl_terms_off,
  output     [3*16*GAMMA_KNOTS-1:0] knots,
  output     [3*17*13-1:0]          taps,
  output     [3*16*22-1:0]          recip_mantissa,
  output     [3*16*5-1:0]           recip_shift,
  output     [3*13-1:0]             threshold
);

  localparam KNOT_BITS = 16 * GAMMA_KNOTS;
  localparam TAP_BITS = 17 * 13;
  localparam MANTISSA_BITS = 16 * 22;
  localparam SHIFT_BITS = 16 * 5;

  localparam SLOTS = (GAMMA_KNOTS > 17) ? GAMMA_KNOTS : 17;
  localparam [6:0] KNOT_COUNT = GAMMA_KNOTS[6:0];

  localparam IDLE = 3'd0;
  localparam DECODE = 3'd1;
  localparam SELECT = 3'd2;
  localparam ACT = 3'd3;
  localparam HOLD = 3'd4;

  reg [2:0] state;
  reg request_seen;
  reg command_write;
  reg [9:0] command_address;
  reg [31:0] command_data;

  // Act once on each rising request
  wire capture = (state == IDLE) & request_seen & core_available;
  wire act = (state == ACT) & request_seen & core_available;

  always @(posedge clk) begin
    if (logic_reset) begin
      request_seen <= 1'b0;
      state <= IDLE;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request;
      case (state)
        IDLE: begin
          if (capture) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          if (request_seen) begin
            state <= SELECT;
          end else begin
            state <= IDLE;
          end
        end
        SELECT: begin
          if (request_seen) begin
            state <= ACT;
          end else begin
            state <= IDLE;
          end
        end
        ACT: begin
          if (act) begin
            state <= HOLD;
            acknowledge <= 1'b1;
          end else begin
            state <= IDLE;
          end
        end
        // Hold the answer until the request falls
        default: begin
          if (~request_seen) begin
            state <= IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // Capture the access
  always @(posedge clk) begin
    if (capture) begin
      command_write <= request_write;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  // Decode the address
  wire [1:0] region = command_address[9:8];
  wire [7:0] offset = command_address[7:0];
  wire table_region = region != 2'd0;
  wire control_region = (region == 2'd0) & (offset[7:2] == 6'd0);

  reg [2:0] decode_color;
  reg decode_knot;
  reg decode_tap;
  reg decode_recip;
  reg decode_threshold;
  reg [SLOTS-1:0] decode_slot;
  reg decode_ctrl;
  reg decode_status;
  reg decode_info;
  reg decode_position;
  reg decode_window;

  wire knot_hit = table_region & ~offset[7] & (offset[6:0] < KNOT_COUNT);
  wire tap_hit = table_region & (offset[7:5] == 3'b100) & (offset[4:0] < 5'd17);
  wire recip_hit = table_region & (offset[7:4] == 4'b1010);
  wire threshold_hit = table_region & (offset == 8'hB0);
  wire ctrl_hit = control_region & (offset[1:0] == 2'd0);
  wire [6:0] slot_index = recip_hit ? {3'd0, offset[3:0]} : offset[6:0];

  integer i;

  always @(posedge clk) begin
    decode_color[0] <= region == 2'd1;
    decode_color[1] <= region == 2'd2;
    decode_color[2] <= region == 2'd3;
    decode_knot <= knot_hit;
    decode_tap <= tap_hit;
    decode_recip <= recip_hit;
    decode_threshold <= threshold_hit;
    decode_ctrl <= ctrl_hit;
    decode_status <= control_region & (offset[1:0] == 2'd1);
    decode_info <= control_region & (offset[1:0] == 2'd2);
    decode_position <= control_region & (offset[1:0] == 2'd3);
    decode_window <= command_write & (knot_hit | tap_hit | recip_hit | threshold_hit | ctrl_hit);
    for (i = 0; i < SLOTS; i = i + 1) begin
      decode_slot[i] <= slot_index == i[6:0];
    end
  end

  // Register the control word to read
  reg [3:0] status;
  reg [31:0] control_read;

  always @(posedge clk) begin
    case (offset[1:0])
      2'd0: control_read <= {30'd0, ctrl_terms_off, ctrl_enable};
      2'd1: control_read <= {28'd0, status};
      2'd2: control_read <= GAMMA_KNOTS;
      default: control_read <= {6'd0, vblank, synced, fill_line, display_line};
    endcase
  end

  // Open the window in vertical blanking
  wire window_open = vblank & ~(pixel_valid & pixel_de);
  wire table_hit = decode_knot | decode_tap | decode_recip | decode_threshold;
  wire write_accepted = act & decode_window & window_open;
  wire write_refused = act & decode_window & ~window_open;
  wire status_write = act & command_write & decode_status;

  // Hold the tables of each color
  wire [31:0] red_read;
  wire [31:0] green_read;
  wire [31:0] blue_read;

  dmu_color_tables #(
    .GAMMA_KNOTS(GAMMA_KNOTS),
    .SLOTS(SLOTS)
  ) u_tables_red (
    .clk(clk),
    .scan_en(scan_en),
    .select_knot(decode_knot),
    .select_tap(decode_tap),
    .select_recip(decode_recip),
    .select_threshold(decode_threshold),
    .select_slot(decode_slot),
    .write_enable(write_accepted & decode_color[0]),
    .write_data(command_data),
    .read_data(red_read),
    .knots(knots[0 +: KNOT_BITS]),
    .taps(taps[0 +: TAP_BITS]),
    .recip_mantissa(recip_mantissa[0 +: MANTISSA_BITS]),
    .recip_shift(recip_shift[0 +: SHIFT_BITS]),
    .threshold(threshold[12:0])
  );

  dmu_color_tables #(
    .GAMMA_KNOTS(GAMMA_KNOTS),
    .SLOTS(SLOTS)
  ) u_tables_green (
    .clk(clk),
    .scan_en(scan_en),
    .select_knot(decode_knot),
    .select_tap(decode_tap),
    .select_recip(decode_recip),
    .select_threshold(decode_threshold),
    .select_slot(decode_slot),
    .write_enable(write_accepted & decode_color[1]),
    .write_data(command_data),
    .read_data(green_read),
    .knots(knots[KNOT_BITS +: KNOT_BITS]),
    .taps(taps[TAP_BITS +: TAP_BITS]),
    .recip_mantissa(recip_mantissa[MANTISSA_BITS +: MANTISSA_BITS]),
    .recip_shift(recip_shift[SHIFT_BITS +: SHIFT_BITS]),
    .threshold(threshold[25:13])
  );

  dmu_color_tables #(
    .GAMMA_KNOTS(GAMMA_KNOTS),
    .SLOTS(SLOTS)
  ) u_tables_blue (
    .clk(clk),
    .scan_en(scan_en),
    .select_knot(decode_knot),
    .select_tap(decode_tap),
    .select_recip(decode_recip),
    .select_threshold(decode_threshold),
    .select_slot(decode_slot),
    .write_enable(write_accepted & decode_color[2]),
    .write_data(command_data),
    .read_data(blue_read),
    .knots(knots[2*KNOT_BITS +: KNOT_BITS]),
    .taps(taps[2*TAP_BITS +: TAP_BITS]),
    .recip_mantissa(recip_mantissa[2*MANTISSA_BITS +: MANTISSA_BITS]),
    .recip_shift(recip_shift[2*SHIFT_BITS +: SHIFT_BITS]),
    .threshold(threshold[38:26])
  );

  // Write CTRL
  always @(posedge clk) begin
    if (logic_reset) begin
      ctrl_enable <= 1'b0;
      ctrl_terms_off <= 1'b0;
    end else if (write_accepted & decode_ctrl) begin
      ctrl_enable <= command_data[0];
      ctrl_terms_off <= command_data[1];
    end
  end

  // Set and clear the sticky flags
  // A flag set at the same edge as its clear stays set.
  wire [3:0] status_clear = status_write ? command_data[3:0] : 4'd0;
  wire [3:0] status_set = {write_refused, overrun_set, underrun_set, drop_set};

  always @(posedge clk) begin
    if (logic_reset) begin
      status <= 4'd0;
    end else begin
      status <= (status & ~status_clear) | status_set;
    end
  end

  // Answer the access
  wire mapped = table_hit | decode_ctrl | decode_status | decode_info | decode_position;
  wire write_done = write_accepted | status_write;

  reg [31:0] read_word;

  always @(*) begin
    case (decode_color)
      3'b001: read_word = red_read;
      3'b010: read_word = green_read;
      3'b100: read_word = blue_read;
      default: read_word = control_read;
    endcase
  end

  always @(posedge clk) begin
    if (act) begin
      acknowledge_error <= command_write ? ~write_done : ~mapped;
      acknowledge_data <= mapped ? read_word : 32'd0;
    end
  end

endmodule
