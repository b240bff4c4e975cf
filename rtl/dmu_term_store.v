// Compensation term store

module dmu_term_store (
  input          clk,
  input          scan_en,
  input          read_enable,
  input          read_bank,
  input  [7:0]   read_address,
  input          write_enable,
  input          write_bank,
  input  [7:0]   write_address,
  input  [255:0] write_data,
  input          term_neutral,
  input  [3:0]   term_index,
  output [7:0]   mobility,
  output [7:0]   offset
);

  localparam NEUTRAL_TERM = 16'h0080;

  reg bank0_enable;
  reg bank0_write;
  reg [7:0] bank0_address;
  reg bank1_enable;
  reg bank1_write;
  reg [7:0] bank1_address;
  wire [255:0] bank0_data;
  wire [255:0] bank1_data;

  // Register the read request
  // The tracker decides a read in the pixel's own cycle, and the path from it to every store's bank registers crossed the die in one cycle.
  reg request_enable;
  reg request_bank;
  reg [7:0] request_address;

  // Keep these registers in every store. The three stores see the same request, and flat synthesis otherwise merges their registers into one copy that drives all three across the die (run 4's netlist had one request_address, in u_green).
  (* keep *)
  always @(posedge clk) begin
    request_enable <= read_enable;
    request_bank <= read_bank;
    request_address <= read_address;
  end

  // Register the write request
  // The fill port's write decision crossed the die to every store's bank registers in one cycle. The write data register holds each beat for two cycles, which covers the extra one.
  reg request_write_enable;
  reg request_write_bank;
  reg [7:0] request_write_address;

  (* keep *)
  always @(posedge clk) begin
    request_write_enable <= write_enable;
    request_write_bank <= write_bank;
    request_write_address <= write_address;
  end

  // Load each macro's input register
  // A write takes the macro over a read. Both requests wait one cycle, and the fill rules keep writes off the bank that a line reads.
  wire bank0_read = request_enable & ~request_bank;
  wire bank1_read = request_enable & request_bank;
  wire bank0_written = request_write_enable & ~request_write_bank;
  wire bank1_written = request_write_enable & request_write_bank;

  always @(posedge clk) begin
    bank0_enable <= bank0_read | bank0_written;
    bank0_write <= bank0_written;
    bank0_address <= bank0_written ? request_write_address : request_address;
    bank1_enable <= bank1_read | bank1_written;
    bank1_write <= bank1_written;
    bank1_address <= bank1_written ? request_write_address : request_address;
  end

  dmu_sram u_bank0 (
    .clk(clk),
    .chip_enable(bank0_enable),
    .write_enable(bank0_write),
    .address(bank0_address),
    .write_data(write_data),
    .read_data(bank0_data)
  );

  dmu_sram u_bank1 (
    .clk(clk),
    .chip_enable(bank1_enable),
    .write_enable(bank1_write),
    .address(bank1_address),
    .write_data(write_data),
    .read_data(bank1_data)
  );

  // Note which bank returns a word
  reg word_ready;
  reg word_bank;

  always @(posedge clk) begin
    word_ready <= (bank0_enable & ~bank0_write) | (bank1_enable & ~bank1_write);
    word_bank <= bank1_enable & ~bank1_write;
  end

  // Load the word register only in the cycle after a read
  wire [255:0] bank_word = word_bank ? bank1_data : bank0_data;
  wire [255:0] word;

  dmu_gated_register #(
    .WIDTH(256)
  ) u_word (
    .clk(clk),
    .enable(word_ready),
    .test_enable(scan_en),
    .data_in(bank_word),
    .data_out(word)
  );

  // Carry the select index beside the read
  reg request_neutral;
  reg [3:0] request_index;
  reg lane_neutral;
  reg [3:0] lane_index;
  reg word_neutral;
  reg [3:0] word_index;

  // Keep the index registers in every store, for the same reason as the request
  (* keep *)
  always @(posedge clk) begin
    request_neutral <= term_neutral;
    request_index <= term_index;
    lane_neutral <= request_neutral;
    lane_index <= request_index;
    word_neutral <= lane_neutral;
    word_index <= lane_index;
  end

  // Select the term
  // One stage selects the term from the word, which keeps the term in step with the current although the read request now waits a cycle.
  reg [15:0] term;

  always @(posedge clk) begin
    if (word_neutral) begin
      term <= NEUTRAL_TERM;
    end else begin
      term <= word[16*word_index +: 16];
    end
  end

  assign mobility = term[7:0];
  assign offset = term[15:8];

endmodule
