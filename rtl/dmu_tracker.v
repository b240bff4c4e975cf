// Timing tracker

module dmu_tracker (
  input             clk,
  input             logic_reset,
  input             pixel_valid,
  input             pixel_de,
  input             pixel_vsync,
  input             enable,
  input             terms_off,
  input      [11:0] bank0_line,
  input      [11:0] bank1_line,
  input      [1:0]  bank_complete,
  output            read_enable,
  output            read_bank,
  output     [7:0]  read_address,
  output reg        term_neutral,
  output reg [3:0]  term_index,
  output reg [11:0] display_line,
  output reg [11:0] fill_line,
  output            fill_change,
  output     [11:0] fill_line_next,
  output reg        synced,
  output            vblank,
  output            underrun_set,
  output            overrun_set
);

  localparam LAST_LINE = 12'd2159;
  localparam LAST_COLUMN = 12'd4095;
  localparam BLANK_CYCLES = 11'd1024;

  function [11:0] next_line;
    input [11:0] line;
    begin
      if (line == LAST_LINE) begin
        next_line = 12'd0;
      end else begin
        next_line = line + 12'd1;
      end
    end
  endfunction

  reg de_previous;
  reg vsync_previous;
  reg restart;
  reg line_uses_terms;
  reg [11:0] display_next;
  reg [11:0] display_after;
  reg [11:0] column_next;
  reg column_next_starts_word;
  reg column_next_in_line;
  reg [10:0] blank_count;

  // Detect edges on valid cycles
  wire line_start = pixel_valid & pixel_de & ~de_previous;
  wire line_end = pixel_valid & ~pixel_de & de_previous;
  wire frame_start = pixel_valid & pixel_vsync & ~vsync_previous;

  // Apply a frame start before a line start
  wire synced_now = synced | frame_start;
  wire restart_now = restart | frame_start;

  // Number the new line
  wire [11:0] display_new = restart_now ? 12'd0 : display_next;

  // Decide at a line start
  // Both candidate lines are compared with the banks in parallel to keep the read request short.
  wire [11:0] next_bank_line = display_next[0] ? bank1_line : bank0_line;
  wire next_line_held = bank_complete[display_next[0]] & (next_bank_line == display_next);
  wire first_line_held = bank_complete[0] & (bank0_line == 12'd0);
  wire bank_holds_line = restart_now ? first_line_held : next_line_held;
  wire terms_wanted = synced_now & enable & ~terms_off;
  wire uses_terms_now = line_start ? (terms_wanted & bank_holds_line) : line_uses_terms;

  // Take the column of this pixel
  wire [11:0] column_now = line_start ? 12'd0 : column_next;
  wire starts_word = line_start | column_next_starts_word;
  wire column_in_line = line_start | column_next_in_line;

  // Request a word every 16 columns
  wire pixel_active = pixel_valid & pixel_de;
  wire pixel_uses_terms = pixel_active & uses_terms_now & column_in_line;

  assign read_enable = pixel_uses_terms & starts_word;
  assign read_bank = line_start ? display_new[0] : display_line[0];
  assign read_address = column_now[11:4];

  assign underrun_set = line_start & terms_wanted & ~bank_holds_line;
  assign overrun_set = pixel_active & uses_terms_now & ~column_in_line;

  // Pass the term flags on with the pixel
  always @(posedge clk) begin
    term_neutral <= ~pixel_uses_terms;
    term_index <= column_now[3:0];
  end

  // Move the fill line at line boundaries
  // The fill line can only move to line 1 or to the line after the next. Both are compared ahead of the edge.
  wire fill_differs_after = fill_line != display_after;
  wire fill_differs_first = fill_line != 12'd1;
  wire fill_to_first = line_start & restart_now;

  assign fill_line_next = fill_to_first ? 12'd1 : display_after;
  assign fill_change = synced_now & (fill_to_first ? fill_differs_first : ((line_start | line_end) & fill_differs_after));

  // Count the column of the next active pixel
  wire [11:0] column_after = (column_now == LAST_COLUMN) ? LAST_COLUMN : column_now + 12'd1;

  // Update the line state
  always @(posedge clk) begin
    if (logic_reset) begin
      de_previous <= 1'b0;
      vsync_previous <= 1'b0;
      synced <= 1'b0;
      restart <= 1'b0;
      display_line <= LAST_LINE;
      display_next <= 12'd0;
      display_after <= 12'd1;
      fill_line <= 12'd0;
      line_uses_terms <= 1'b0;
      column_next <= 12'd0;
      column_next_starts_word <= 1'b1;
      column_next_in_line <= 1'b1;
    end else if (pixel_valid) begin
      de_previous <= pixel_de;
      vsync_previous <= pixel_vsync;
      synced <= synced_now;
      restart <= restart_now & ~line_start;
      line_uses_terms <= uses_terms_now;
      if (line_start) begin
        display_line <= display_new;
        display_next <= restart_now ? 12'd1 : display_after;
        display_after <= restart_now ? 12'd2 : next_line(display_after);
      end
      if (fill_change) begin
        fill_line <= fill_line_next;
      end
      if (pixel_de) begin
        column_next <= column_after;
        column_next_starts_word <= column_after[3:0] == 4'd0;
        column_next_in_line <= column_after[11:8] != 4'hF;
      end
    end
  end

  // Count blank cycles for the table window
  always @(posedge clk) begin
    if (logic_reset) begin
      blank_count <= 11'd0;
    end else if (pixel_valid) begin
      if (pixel_de) begin
        blank_count <= 11'd0;
      end else if (blank_count != BLANK_CYCLES) begin
        blank_count <= blank_count + 11'd1;
      end
    end
  end

  assign vblank = blank_count[10];

endmodule
