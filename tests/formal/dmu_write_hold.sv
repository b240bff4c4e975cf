// Write data hold proof

module dmu_write_hold (
  input          clk,
  input          logic_reset,
  input          ports_blocked_next,
  input          comp_wr_valid,
  input          comp_wr_last,
  input  [11:0]  comp_wr_line,
  input  [255:0] comp_wr_data,
  input  [11:0]  fill_line,
  input          fill_change,
  input  [11:0]  fill_line_next,
  input          read_enable,
  input          read_bank,
  input  [7:0]   read_address,
  input          term_neutral,
  input  [3:0]   term_index
);

  wire comp_wr_ready;
  wire [2:0] write_enable;
  wire write_bank;
  wire [7:0] write_address;
  wire [255:0] write_data;
  wire [11:0] bank0_line;
  wire [11:0] bank1_line;
  wire [1:0] bank_complete;
  wire drop_set;

  dmu_fill_port u_fill_port (
    .clk(clk),
    .scan_en(1'b0),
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

  // Build the three stores as the top level does
  genvar color;

  generate
    for (color = 0; color < 3; color = color + 1) begin : store
      wire [7:0] mobility;
      wire [7:0] offset;

      dmu_term_store u_store (
        .clk(clk),
        .scan_en(1'b0),
        .read_enable(read_enable),
        .read_bank(read_bank),
        .read_address(read_address),
        .write_enable(write_enable[color]),
        .write_bank(write_bank),
        .write_address(write_address),
        .write_data(write_data),
        .term_neutral(term_neutral),
        .term_index(term_index),
        .mobility(mobility),
        .offset(offset)
      );
    end
  endgenerate

  // Start in a core reset
  // The rest of the state, the stores' request registers included, starts at any value.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (!started) begin
      assume (logic_reset);
    end
  end

  // Check that the data stays for the two cycles after a write request
  // The store registers the request and then the macro's input register, so the macro takes the write two edges after the data register loads.
  reg requested = 1'b0;
  reg requested_before = 1'b0;
  reg [255:0] requested_data;

  always @(posedge clk) begin
    requested <= started & (write_enable != 3'b000);
    requested_before <= requested;
    if (requested) begin
      requested_data <= write_data;
    end
    if (requested_before) begin
      assert (write_data == requested_data);
    end
  end

endmodule
