// Four-state reset bench

`timescale 1ps/100fs

module dmu_reset_tb;

  parameter RESET_CYCLES = 64;
  parameter AXI_RESET_CYCLES = 8;
  parameter CHECK_CYCLES = 100;

  localparam real CLK_PERIOD = 841.8;
  localparam real AXI_PERIOD = 1683.6;
  localparam OUTPUTS = 12;
  localparam CONTROLS = 9;

  // Ports
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg rst_n = 1'b0;
  reg axi_rst_n = 1'b0;
  reg scan_en = 1'b0;
  reg [16:0] scan_in = 17'd0;
  wire [16:0] scan_out;
  reg pix_in_valid = 1'b1;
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
  reg s_axi_bready = 1'b1;
  wire [1:0] s_axi_bresp;
  reg s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  reg [11:0] s_axi_araddr = 12'd0;
  wire s_axi_rvalid;
  reg s_axi_rready = 1'b1;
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

  // Run both clocks with rising edges aligned
  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      clk = 1'b1;
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  initial begin
    #(CLK_PERIOD / 2);
    forever begin
      axi_clk = 1'b1;
      #(AXI_PERIOD / 2);
      axi_clk = 1'b0;
      #(AXI_PERIOD / 2);
    end
  end

  // Release each reset after its own count of rising edges
  // rst_n is released halfway between two clk edges. axi_rst_n is synchronous to axi_clk, so it is released a
  // quarter clk period after the last axi_clk edge that samples it low, within the AXI input budget.
  initial begin
    #(RESET_CYCLES * CLK_PERIOD);
    rst_n = 1'b1;
    $display("clk cycle %0d: rst_n released", RESET_CYCLES);
  end

  initial begin
    #(CLK_PERIOD / 2 + (AXI_RESET_CYCLES - 1) * AXI_PERIOD + CLK_PERIOD / 4);
    axi_rst_n = 1'b1;
    $display("axi_clk cycle %0d: axi_rst_n released", AXI_RESET_CYCLES);
  end

  // Name and sample the outputs
  function [8*16-1:0] output_name;
    input integer index;
    begin
      case (index)
        0: output_name = "comp_wr_ready";
        1: output_name = "pix_out_valid";
        2: output_name = "pix_out_de";
        3: output_name = "s_axi_awready";
        4: output_name = "s_axi_wready";
        5: output_name = "s_axi_arready";
        6: output_name = "s_axi_bvalid";
        7: output_name = "s_axi_rvalid";
        8: output_name = "sense_out_valid";
        9: output_name = "pix_out_red";
        10: output_name = "pix_out_green";
        default: output_name = "pix_out_blue";
      endcase
    end
  endfunction

  function is_known;
    input integer index;
    begin
      case (index)
        0: is_known = (^comp_wr_ready !== 1'bx);
        1: is_known = (^pix_out_valid !== 1'bx);
        2: is_known = (^pix_out_de !== 1'bx);
        3: is_known = (^s_axi_awready !== 1'bx);
        4: is_known = (^s_axi_wready !== 1'bx);
        5: is_known = (^s_axi_arready !== 1'bx);
        6: is_known = (^s_axi_bvalid !== 1'bx);
        7: is_known = (^s_axi_rvalid !== 1'bx);
        8: is_known = (^sense_out_valid !== 1'bx);
        9: is_known = (^pix_out_red !== 1'bx);
        10: is_known = (^pix_out_green !== 1'bx);
        default: is_known = (^pix_out_blue !== 1'bx);
      endcase
    end
  endfunction

  // Count rising edges of clk
  integer cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Check every output in the middle of each clk cycle
  // A control output must be known in every cycle of the window. A code must
  // be known in every cycle, from time 0 on, in which pix_out_valid is known.
  integer window_start;
  integer window_end;
  integer samples [0:OUTPUTS-1];
  integer misses [0:OUTPUTS-1];
  integer first_miss [0:OUTPUTS-1];
  integer known_since [0:OUTPUTS-1];
  integer i;
  integer passed = 0;
  integer failed = 0;
  reg in_window;
  reg valid_known;

  initial begin
    window_start = RESET_CYCLES;
    if (2 * AXI_RESET_CYCLES > window_start) begin
      window_start = 2 * AXI_RESET_CYCLES;
    end
    window_end = window_start + CHECK_CYCLES;
    for (i = 0; i < OUTPUTS; i = i + 1) begin
      samples[i] = 0;
      misses[i] = 0;
      first_miss[i] = -1;
      known_since[i] = -1;
    end
    $display("four-state reset: rst_n low for %0d clk cycles, axi_rst_n low for %0d axi_clk cycles, checking clk cycles %0d to %0d",
      RESET_CYCLES, AXI_RESET_CYCLES, window_start + 1, window_end);
  end

  always @(negedge clk) begin
    if (cycle > 0) begin
      in_window = (cycle > window_start) && (cycle <= window_end);
      valid_known = is_known(1);
      for (i = 0; i < OUTPUTS; i = i + 1) begin
        if (!is_known(i)) begin
          known_since[i] = -1;
        end else if (known_since[i] < 0) begin
          known_since[i] = cycle;
        end
        if ((i < CONTROLS) ? in_window : valid_known) begin
          samples[i] = samples[i] + 1;
          if (!is_known(i)) begin
            misses[i] = misses[i] + 1;
            if (first_miss[i] < 0) begin
              first_miss[i] = cycle;
            end
          end
        end
      end
      if (in_window && ((cycle - window_start) % 25 == 0)) begin
        $display("clk cycle %0d: %0d cycles checked", cycle, cycle - window_start);
      end
      if (cycle == window_end) begin
        report;
      end
    end
  end

  // Print one verdict for each output
  task report;
    begin
      for (i = 0; i < OUTPUTS; i = i + 1) begin
        if (samples[i] == 0) begin
          failed = failed + 1;
          $display("FAIL %0s: no cycle was checked", output_name(i));
        end else if (misses[i] > 0) begin
          failed = failed + 1;
          $display("FAIL %0s: unknown in %0d of %0d checked cycles, first in cycle %0d",
            output_name(i), misses[i], samples[i], first_miss[i]);
        end else begin
          passed = passed + 1;
          $display("pass %0s: known in all %0d checked cycles, known since cycle %0d",
            output_name(i), samples[i], known_since[i]);
        end
      end
      $display("bench done: %0d passed, %0d failed", passed, failed);
      $finish;
    end
  endtask

endmodule
