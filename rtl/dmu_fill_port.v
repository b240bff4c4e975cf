// Compensation write port

module dmu_fill_port (
  input              clk,
  input              scan_en,
  input              logic_reset,
  input              ports_blocked_next,
  input              comp_wr_valid,
  output reg         comp_wr_ready,
  input              comp_wr_last,
  input      [11:0]  comp_wr_line,
  input      [255:0] comp_wr_data,
  input      [11:0]  fill_line,
  input              fill_change,
  input      [11:0]  fill_line_next,
  output     [2:0]   write_enable,
  output             write_bank,
  output     [7:0]   write_address,
  output     [255:0] write_data,
  output reg [11:0]  bank0_line,
  output reg [11:0]  bank1_line,
  output reg [1:0]   bank_complete,
  output             drop_set
);

  localparam LAST_LINE = 12'd2159;
  localparam LAST_WORD = 8'd239;
  localparam LAST_COLOR = 2'd2;

  reg holding;
  reg held_last;
  reg [11:0] held_line;
  wire [255:0] held_data;
  reg [7:0] word;
  reg [1:0] color;
  reg line_done;

  // Take a beat into the holding register
  wire beat_taken = comp_wr_valid & comp_wr_ready;

  always @(posedge clk) begin
    if (beat_taken) begin
      held_last <= comp_wr_last;
      held_line <= comp_wr_line;
    end
  end

  dmu_gated_register #(
    .WIDTH(256)
  ) u_held_data (
    .clk(clk),
    .enable(beat_taken),
    .test_enable(scan_en),
    .data_in(comp_wr_data),
    .data_out(held_data)
  );

  // Judge the held beat against the fill line
  wire [11:0] fill_after = (fill_line == LAST_LINE) ? 12'd0 : fill_line + 12'd1;
  wire beat_for_fill = held_line == fill_line;
  wire beat_for_next = held_line == fill_after;
  wire last_expected = (color == LAST_COLOR) & (word == LAST_WORD);
  wire beat_in_order = ~line_done & (held_last == last_expected);
  wire beat_written = holding & beat_for_fill & beat_in_order;
  wire beat_misplaced = holding & beat_for_fill & ~beat_in_order;

  assign drop_set = holding & ~beat_for_next & ~beat_written;

  // Keep a beat for the next line until the fill line reaches it
  wire holding_next = ~logic_reset & (beat_taken | (holding & beat_for_next));

  always @(posedge clk) begin
    holding <= holding_next;
    comp_wr_ready <= ~ports_blocked_next & ~holding_next;
  end

  // Count the beats of the fill line
  always @(posedge clk) begin
    if (logic_reset | fill_change) begin
      word <= 8'd0;
      color <= 2'd0;
      line_done <= 1'b0;
    end else if (beat_written) begin
      if (word == LAST_WORD) begin
        word <= 8'd0;
        color <= color + 2'd1;
      end else begin
        word <= word + 8'd1;
      end
      line_done <= last_expected;
    end else if (beat_misplaced) begin
      line_done <= 1'b1;
    end
  end

  // Mark banks complete and renumber them
  // A renumbering at the same edge as a completion of that bank comes last and wins.
  always @(posedge clk) begin
    if (logic_reset) begin
      bank0_line <= 12'd0;
      bank1_line <= 12'd0;
      bank_complete <= 2'b00;
    end else begin
      if (beat_written & last_expected & ~fill_line[0]) begin
        bank0_line <= fill_line;
        bank_complete[0] <= 1'b1;
      end
      if (beat_written & last_expected & fill_line[0]) begin
        bank1_line <= fill_line;
        bank_complete[1] <= 1'b1;
      end
      if (fill_change & ~fill_line_next[0]) begin
        bank0_line <= fill_line_next;
        bank_complete[0] <= 1'b0;
      end
      if (fill_change & fill_line_next[0]) begin
        bank1_line <= fill_line_next;
        bank_complete[1] <= 1'b0;
      end
    end
  end

  // Request the write and register its data once for all six macros
  // The macros take the data two edges after this register loads. It loads at most every second edge, because ready is low for a cycle after each beat, so it holds long enough.
  assign write_enable[0] = beat_written & (color == 2'd0);
  assign write_enable[1] = beat_written & (color == 2'd1);
  assign write_enable[2] = beat_written & (color == 2'd2);
  assign write_bank = fill_line[0];
  assign write_address = word;

  dmu_gated_register #(
    .WIDTH(256)
  ) u_write_data (
    .clk(clk),
    .enable(beat_written),
    .test_enable(scan_en),
    .data_in(held_data),
    .data_out(write_data)
  );

endmodule
