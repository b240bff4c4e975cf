// Scan shift bench

`timescale 1ns/1ps

module dmu_scan_tb;

  parameter CHECK_BITS = 256;

  localparam real PERIOD = 10.0;

  // Ports
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b1;
  reg axi_rst_n = 1'b1;
  reg scan_en = 1'b1;
  reg [16:0] scan_in = 17'd0;
  wire [16:0] scan_out;
  reg pix_in_valid = 1'b0;
  reg pix_in_de = 1'b0;
  reg pix_in_hsync = 1'b0;
  reg pix_in_vsync = 1'b0;
  reg [9:0] pix_in_red = 10'd0;
  reg [9:0] pix_in_green = 10'd0;
  reg [9:0] pix_in_blue = 10'd0;
  wire pix_out_valid;
  wire pix_out_de;
  wire [9:0] pix_out_red;
  wire [9:0] pix_out_green;
  wire [9:0] pix_out_blue;
  reg comp_wr_valid = 1'b0;
  wire comp_wr_ready;
  reg comp_wr_last = 1'b0;
  reg [11:0] comp_wr_line = 12'd0;
  reg [255:0] comp_wr_data = 256'd0;
  reg sense_in_valid = 1'b0;
  reg [255:0] sense_in_data = 256'd0;
  wire sense_out_valid;
  wire [255:0] sense_out_data;
  reg s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  reg [11:0] s_axi_awaddr = 12'd0;
  reg s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  reg [31:0] s_axi_wdata = 32'd0;
  reg [3:0] s_axi_wstrb = 4'd0;
  wire s_axi_bvalid;
  reg s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'd0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  dmu u_dmu (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .pix_in_valid(pix_in_valid),
    .pix_in_de(pix_in_de),
    .pix_in_hsync(pix_in_hsync),
    .pix_in_vsync(pix_in_vsync),
    .pix_in_red(pix_in_red),
    .pix_in_green(pix_in_green),
    .pix_in_blue(pix_in_blue),
    .pix_out_valid(pix_out_valid),
    .pix_out_de(pix_out_de),
    .pix_out_red(pix_out_red),
    .pix_out_green(pix_out_green),
    .pix_out_blue(pix_out_blue),
    .comp_wr_valid(comp_wr_valid),
    .comp_wr_ready(comp_wr_ready),
    .comp_wr_last(comp_wr_last),
    .comp_wr_line(comp_wr_line),
    .comp_wr_data(comp_wr_data),
    .sense_in_valid(sense_in_valid),
    .sense_in_data(sense_in_data),
    .sense_out_valid(sense_out_valid),
    .sense_out_data(sense_out_data),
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
    .s_axi_rresp(s_axi_rresp)
  );

  // Chain lengths and flop outputs, written from the chain file
  // The file declares CHAINS, FLOPS, MAX_LENGTH, length[], offset[] and tap[].
  `include "scan_chains.vh"

  localparam CYCLES = MAX_LENGTH + CHECK_BITS;

  // Run both clocks in phase at 100 MHz
  initial begin
    forever begin
      #(PERIOD / 2);
      clk = 1'b1;
      axi_clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      axi_clk = 1'b0;
    end
  end

  // Draw the next bit of a chain's pattern
  reg [31:0] state [0:CHAINS-1];
  reg history [0:CHAINS*(CYCLES+1)-1];

  function [31:0] xorshift;
    input [31:0] value;
    reg [31:0] next;
    begin
      next = value ^ (value << 13);
      next = next ^ (next >> 17);
      xorshift = next ^ (next << 5);
    end
  endfunction

  // Check the chain outputs and drive the next bit in the middle of each cycle
  // After rising edge t, the flop at position p holds the bit driven before
  // edge t-p, inverted once per stage, and scan_out shows the bit of edge
  // t-length+1 with the whole chain's inversion.
  integer cycle = 0;
  integer c;
  integer p;
  integer bit_index;
  integer compared [0:CHAINS-1];
  integer mismatches [0:CHAINS-1];
  integer first_mismatch [0:CHAINS-1];
  integer order_errors [0:CHAINS-1];
  integer first_order_error [0:CHAINS-1];
  integer passed = 0;
  integer failed = 0;
  reg expected;
  reg observed;

  initial begin
    for (c = 0; c < CHAINS; c = c + 1) begin
      state[c] = 32'h2545_f491 ^ (c * 32'h9e37_79b9);
      compared[c] = 0;
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      order_errors[c] = 0;
      first_order_error[c] = -1;
    end
    $display("scan shift: %0d chains, %0d flops, longest chain %0d, %0d shift cycles at %0.1f ns",
      CHAINS, FLOPS, MAX_LENGTH, CYCLES, PERIOD);
    for (c = 0; c < CHAINS; c = c + 1) begin
      state[c] = xorshift(state[c]);
      history[c * (CYCLES + 1)] = state[c][0];
      scan_in[c] = state[c][0];
    end
  end

  always @(negedge clk) begin
    cycle = cycle + 1;
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (cycle >= length[c]) begin
        expected = history[c * (CYCLES + 1) + cycle - length[c]] ^ length[c][0];
        observed = scan_out[c];
        compared[c] = compared[c] + 1;
        if (observed !== expected) begin
          mismatches[c] = mismatches[c] + 1;
          if (first_mismatch[c] < 0) begin
            first_mismatch[c] = cycle;
          end
        end
      end
    end
    if (cycle % 200 == 0) begin
      $display("cycle %0d of %0d shifted", cycle, CYCLES);
    end
    if (cycle >= MAX_LENGTH) begin
      check_order;
    end
    if (cycle == CYCLES) begin
      report;
    end
    for (c = 0; c < CHAINS; c = c + 1) begin
      state[c] = xorshift(state[c]);
      history[c * (CYCLES + 1) + cycle] = state[c][0];
      scan_in[c] = state[c][0];
    end
  end

  // Compare every flop with its place in the chain file
  // Run it in every cycle once all chains are full, because a flop in the
  // wrong place still matches a random bit by chance half the time.
  reg misplaced [0:FLOPS-1];

  task check_order;
    begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        for (p = 0; p < length[c]; p = p + 1) begin
          bit_index = c * (CYCLES + 1) + cycle - p - 1;
          expected = history[bit_index] ^ !p[0];
          observed = tap[offset[c] + p];
          if (observed !== expected && misplaced[offset[c] + p] !== 1'b1) begin
            misplaced[offset[c] + p] = 1'b1;
            order_errors[c] = order_errors[c] + 1;
            if (first_order_error[c] < 0 || p < first_order_error[c]) begin
              first_order_error[c] = p;
            end
          end
        end
      end
    end
  endtask

  // Print one verdict for each chain
  task report;
    begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        if (compared[c] == 0) begin
          failed = failed + 1;
          $display("FAIL chain %0d: %0d flops, no bit compared", c, length[c]);
        end else if (mismatches[c] > 0 || order_errors[c] > 0) begin
          failed = failed + 1;
          $display("FAIL chain %0d: %0d flops", c, length[c]);
          if (mismatches[c] > 0) begin
            $display("  %0d of %0d bits wrong at scan_out[%0d], the first in cycle %0d",
              mismatches[c], compared[c], c, first_mismatch[c]);
          end
          if (order_errors[c] > 0) begin
            $display("  %0d flops hold another position's bit, the first at position %0d",
              order_errors[c], first_order_error[c]);
          end
        end else begin
          passed = passed + 1;
          $display("pass chain %0d: %0d flops, %0d bits matched at scan_out[%0d], every flop in its place in every checked cycle",
            c, length[c], compared[c], c);
        end
      end
      $display("bench done: %0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

endmodule
