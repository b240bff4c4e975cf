// DMU top-level testbench

`timescale 1ns/1ps

module dmu_tb;

  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_BEATS = 1 << 15;
  localparam int MAX_ACCESSES = 1 << 11;
  localparam int MAX_ALTERNATIVES = 1 << 13;
  localparam int PAYLOADS = 2048;
  localparam int LATENCY = 48;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] NO_RESPONSE = 2'd3;
  localparam logic [1:0] LINK_OR = 2'd1;
  localparam logic [1:0] LINK_SELECT = 2'd2;
  localparam logic [1:0] LINK_EITHER = 2'd3;

  // Run tables
  logic [79:0] cycle_table [MAX_CYCLES];
  logic [47:0] beat_table [MAX_BEATS];
  logic [175:0] access_table [MAX_ACCESSES];
  logic [73:0] alternative_table [MAX_ALTERNATIVES];
  logic [255:0] payload_table [PAYLOADS];
  logic [31:0] info_table [8];

  // Ports
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;
  logic pix_in_valid;
  logic pix_in_de;
  logic pix_in_hsync;
  logic pix_in_vsync;
  logic [9:0] pix_in_red;
  logic [9:0] pix_in_green;
  logic [9:0] pix_in_blue;
  logic pix_out_valid;
  logic pix_out_de;
  logic [9:0] pix_out_red;
  logic [9:0] pix_out_green;
  logic [9:0] pix_out_blue;
  logic comp_wr_valid;
  logic comp_wr_ready;
  logic comp_wr_last;
  logic [11:0] comp_wr_line;
  logic [255:0] comp_wr_data;
  logic sense_in_valid;
  logic [255:0] sense_in_data;
  logic sense_out_valid;
  logic [255:0] sense_out_data;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [16:0] scan_out;

  dmu dut (
    .clk(clk),
    .axi_clk(axi_clk),
    .rst_n(rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(1'b0),
    .scan_in(17'd0),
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

  // Run state
  string test;
  real period_ns;
  int period_ps;
  int cycles;
  int beats;
  int accesses;
  int alternatives;
  int errors;
  int cycle;

  // Compensation beats
  int next_beat;
  bit presenting;

  // AXI master
  int next_access;
  int write_index;
  int read_index;
  int write_start;
  int read_start;
  bit address_done;
  bit data_done;
  bit read_address_done;
  bit axi_judged;
  int axi_quiet;
  int axi_allowed;
  logic [1:0] response [MAX_ACCESSES];
  int issued_at [MAX_ACCESSES];

  // AXI reset
  bit reset_sampled;
  int reset_edges;
  bit first_after_reset;

  // Sense pass-through
  logic [63:0] sense_state [4];
  logic [255:0] sense_last;
  bit sense_seen;
  logic sense_valid_history [3];
  logic [255:0] sense_data_history [3];
  bit sense_seen_history [3];

  // Figures
  longint window_cycles;
  longint window_pixels;
  int input_starts [$];
  int fastest_access;
  int slowest_access;
  int latency;
  int latency_pairs;
  bit input_de_previous;
  bit output_de_previous;

  // Stop at once, since $finish would let the calling process run on
  function automatic void fail(string text);
    $display("BENCH FAIL %s: %s", test, text);
    $fatal(1, "bench stopped");
  endfunction

  function automatic void mismatch(string what, longint expected, longint got);
    errors++;
    $display("cycle %0d: %s expected %0d, got %0d", cycle, what, expected, got);
  endfunction

  function automatic logic [255:0] next_sense();
    logic [255:0] word;
    for (int i = 0; i < 4; i++) begin
      sense_state[i] ^= sense_state[i] << 13;
      sense_state[i] ^= sense_state[i] >> 7;
      sense_state[i] ^= sense_state[i] << 17;
      word[64*i +: 64] = sense_state[i];
    end
    return word;
  endfunction

  // Load the run
  task automatic load_run();
    string prefix;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8418;
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    prefix = {"tests/cases/", test};
    for (int i = 0; i < 8; i++)
      info_table[i] = 32'd0;
    $readmemh({prefix, ".info.hex"}, info_table);
    $readmemh({prefix, ".cycles.hex"}, cycle_table, 0, info_table[0] - 1);
    if (info_table[1] != 0)
      $readmemh({prefix, ".beats.hex"}, beat_table, 0, info_table[1] - 1);
    if (info_table[2] != 0)
      $readmemh({prefix, ".axi.hex"}, access_table, 0, info_table[2] - 1);
    if (info_table[3] != 0)
      $readmemh({prefix, ".alternatives.hex"}, alternative_table, 0, info_table[3] - 1);
    $readmemh("tests/cases/payloads.hex", payload_table);
    cycles = info_table[0];
    beats = info_table[1];
    accesses = info_table[2];
    alternatives = info_table[3];
    if (cycles < 100 || cycles > MAX_CYCLES || beats > MAX_BEATS || accesses > MAX_ACCESSES || alternatives > MAX_ALTERNATIVES)
      fail($sformatf("run files of %s hold %0d cycles, %0d beats, %0d accesses", test, cycles, beats, accesses));
    $display("run %s: %0d cycles, %0d beats, %0d accesses, clk period %0d ps", test, cycles, beats, accesses, period_ps);
  endtask

  // Start every input at its reset value
  task automatic start_inputs();
    clk = 1'b0;
    axi_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    pix_in_valid = 1'b0;
    pix_in_de = 1'b0;
    pix_in_hsync = 1'b0;
    pix_in_vsync = 1'b0;
    pix_in_red = 10'd0;
    pix_in_green = 10'd0;
    pix_in_blue = 10'd0;
    comp_wr_valid = 1'b0;
    comp_wr_last = 1'b0;
    comp_wr_line = 12'd0;
    comp_wr_data = 256'd0;
    sense_in_valid = 1'b0;
    sense_in_data = 256'd0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 12'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'd0;
    s_axi_rready = 1'b0;
    errors = 0;
    next_beat = 0;
    presenting = 1'b0;
    next_access = 0;
    write_index = -1;
    read_index = -1;
    write_start = 0;
    read_start = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    read_address_done = 1'b0;
    axi_judged = 1'b0;
    axi_quiet = 0;
    axi_allowed = 1 << 30;
    reset_sampled = 1'b1;
    reset_edges = 0;
    first_after_reset = 1'b0;
    sense_last = 256'd0;
    sense_seen = 1'b0;
    for (int i = 0; i < 3; i++) begin
      sense_valid_history[i] = 1'b0;
      sense_data_history[i] = 256'd0;
      sense_seen_history[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++)
      sense_state[i] = 64'h9E3779B97F4A7C15 * (i + 1);
    window_cycles = 0;
    window_pixels = 0;
    fastest_access = 1 << 30;
    slowest_access = 0;
    latency = -1;
    latency_pairs = 0;
    input_de_previous = 1'b0;
    output_de_previous = 1'b0;
    for (int i = 0; i < MAX_ACCESSES; i++) begin
      response[i] = NO_RESPONSE;
      issued_at[i] = 0;
    end
  endtask

  // Drive the pixel, resets and sense inputs
  task automatic drive_stream(logic [79:0] entry);
    // Refuse an axi_rst_n change away from an axi_clk edge
    // axi_rst_n is synchronous to axi_clk, which rises with every even clk edge. An odd cycle's inputs change
    // about 1.25 clk periods after the last axi_clk edge, outside the AXI input budget.
    if (cycle % 2 == 1 && entry[35] !== axi_rst_n)
      fail($sformatf("axi_rst_n changes to %b in odd cycle %0d, %0d ps after an axi_clk edge; it may change only in an even cycle, right after an axi_clk edge",
                     entry[35], cycle, period_ps + period_ps / 4));
    pix_in_valid = entry[0];
    pix_in_de = entry[1];
    pix_in_hsync = entry[2];
    pix_in_vsync = entry[3];
    pix_in_red = entry[13:4];
    pix_in_green = entry[23:14];
    pix_in_blue = entry[33:24];
    rst_n = entry[34];
    axi_rst_n = entry[35];
    sense_in_valid = entry[73];
    if (sense_in_valid || !info_table[4][0])
      sense_in_data = next_sense();
    if (sense_in_valid) begin
      sense_last = sense_in_data;
      sense_seen = 1'b1;
    end
    sense_valid_history[2] = sense_valid_history[1];
    sense_valid_history[1] = sense_valid_history[0];
    sense_valid_history[0] = sense_in_valid;
    sense_data_history[2] = sense_data_history[1];
    sense_data_history[1] = sense_data_history[0];
    sense_data_history[0] = sense_last;
    sense_seen_history[2] = sense_seen_history[1];
    sense_seen_history[1] = sense_seen_history[0];
    sense_seen_history[0] = sense_seen;
  endtask

  // Present compensation beats, each held until taken
  task automatic drive_beats();
    logic [47:0] beat;
    if (!presenting && next_beat < beats && cycle >= int'(beat_table[next_beat][19:0]))
      presenting = 1'b1;
    if (presenting) begin
      beat = beat_table[next_beat];
      comp_wr_valid = 1'b1;
      comp_wr_line = beat[31:20];
      comp_wr_last = beat[32];
      comp_wr_data = payload_table[beat[47:36]];
    end
    else begin
      comp_wr_valid = 1'b0;
      if (!info_table[4][0]) begin
        comp_wr_line = comp_wr_line + 12'd1;
        comp_wr_last = ~comp_wr_last;
        comp_wr_data = ~comp_wr_data;
      end
    end
  endtask

  // Issue AXI accesses at their scheduled cycles
  task automatic drive_axi();
    logic [175:0] entry;
    if (!axi_rst_n) begin
      if (write_index >= 0)
        drop_access(write_index);
      if (read_index >= 0)
        drop_access(read_index);
      write_index = -1;
      read_index = -1;
      axi_quiet = 0;
      axi_allowed = 1 << 30;
    end
    else begin
      // Raise no valid before an axi_clk edge has sampled the reset released
      if (axi_allowed == 1 << 30)
        axi_allowed = cycle + 1 + (cycle % 2 == 0);
      while (next_access < accesses && cycle >= axi_allowed && cycle >= int'(access_table[next_access][19:0])) begin
        if (access_table[next_access][32]) begin
          if (write_index >= 0)
            break;
          write_index = next_access;
          write_start = cycle;
          address_done = 1'b0;
          data_done = 1'b0;
        end
        else begin
          if (read_index >= 0)
            break;
          read_index = next_access;
          read_start = cycle;
          read_address_done = 1'b0;
        end
        issued_at[next_access] = cycle;
        next_access++;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (!info_table[4][0]) begin
      s_axi_awaddr = s_axi_awaddr ^ 12'h5A5;
      s_axi_araddr = s_axi_araddr ^ 12'hA5A;
      s_axi_wdata = ~s_axi_wdata;
    end
    if (write_index >= 0) begin
      entry = access_table[write_index];
      if (!address_done && cycle >= write_start + int'(entry[91:88])) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = entry[51:40];
      end
      if (!data_done && cycle >= write_start + int'(entry[95:92])) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = entry[87:56];
        s_axi_wstrb = entry[55:52];
      end
      s_axi_bready = cycle >= write_start + int'(entry[103:96]);
    end
    if (read_index >= 0) begin
      entry = access_table[read_index];
      if (!read_address_done && cycle >= read_start + int'(entry[91:88])) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = entry[51:40];
      end
      s_axi_rready = cycle >= read_start + int'(entry[103:96]);
    end
  endtask

  function automatic void drop_access(int index);
    logic [175:0] entry;
    logic waiting;
    string kind;
    entry = access_table[index];
    kind = "read";
    if (entry[32])
      kind = "write";
    if (!entry[34])
      fail($sformatf("access %0d to %03h was lost in an AXI reset that the run does not expect", index, entry[51:40]));

    // Confirm that the response waits on the master's ready
    if (entry[37]) begin
      waiting = entry[32] ? s_axi_bvalid : s_axi_rvalid;
      if (waiting !== 1'b1)
        fail($sformatf("axi_rst_n falls at cycle %0d before the %s of %03h issued at cycle %0d has a response waiting",
                       cycle, kind, entry[51:40], issued_at[index]));
      $display("cycle %0d: axi_rst_n falls with the %s response of %03h waiting on a low ready", cycle, kind,
               entry[51:40]);
    end
    response[index] = NO_RESPONSE;
  endfunction

  // Judge one AXI response against its expected outcomes
  function automatic void judge_access(int index, logic [1:0] got_response, logic [31:0] got_data);
    logic [175:0] entry;
    logic [73:0] alternative;
    logic [31:0] wanted;
    int first;
    int count;
    int link;
    bit found;
    entry = access_table[index];
    first = int'(entry[119:104]);
    count = int'(entry[127:120]);
    link = int'(entry[143:128]);
    found = 1'b0;
    response[index] = got_response;
    if (cycle - issued_at[index] < fastest_access)
      fastest_access = cycle - issued_at[index];
    if (cycle - issued_at[index] > slowest_access)
      slowest_access = cycle - issued_at[index];
    for (int k = first; k < first + count; k++) begin
      alternative = alternative_table[k];
      if (alternative[41:40] != got_response)
        continue;
      if (!entry[33] && (int'(alternative[39:20]) < issued_at[index] + 1 || int'(alternative[19:0]) > cycle + 1))
        continue;
      if (entry[32]) begin
        found = 1'b1;
        break;
      end
      wanted = alternative[73:42];
      case (entry[36:35])
        LINK_OR: if (response[link] != OKAY) wanted |= entry[175:144];
        LINK_SELECT: if (response[link] == OKAY) wanted = entry[175:144];
        LINK_EITHER: if (got_data == entry[175:144]) found = 1'b1;
        default: ;
      endcase
      if (got_data == wanted)
        found = 1'b1;
      if (found)
        break;
    end
    if (found && count > 1 && alternative_table[first][41:40] != alternative_table[first + count - 1][41:40])
      $display("cycle %0d: access %0d to %03h issued at cycle %0d, either response allowed, answered %0d", cycle, index,
               entry[51:40], issued_at[index], got_response);
    if (!found) begin
      $display("cycle %0d: access %0d, %s of %03h issued at cycle %0d, answered %0d with %08h", cycle, index,
               entry[32] ? "write" : "read", entry[51:40], issued_at[index], got_response, got_data);
      for (int k = first; k < first + count; k++)
        $display("  allowed from edge %0d to %0d: response %0d, data %08h", alternative_table[k][19:0],
                 alternative_table[k][39:20], alternative_table[k][41:40], alternative_table[k][73:42]);
      fail($sformatf("AXI access %0d answered outside its expected outcomes", index));
    end
  endfunction

  // Take AXI handshakes at an axi_clk edge
  task automatic sample_axi();
    logic [175:0] entry;
    if (!axi_rst_n) begin
      axi_quiet = 0;
      return;
    end
    if (axi_quiet < 8)
      axi_quiet++;
    if (axi_quiet == 8)
      axi_judged = 1'b1;
    if (s_axi_awvalid && s_axi_awready)
      address_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready)
      data_done = 1'b1;
    if (s_axi_arvalid && s_axi_arready)
      read_address_done = 1'b1;
    if (axi_judged && s_axi_bvalid && (write_index < 0 || !address_done || !data_done))
      fail($sformatf("write response at cycle %0d with no write outstanding", cycle));
    if (axi_judged && s_axi_rvalid && (read_index < 0 || !read_address_done))
      fail($sformatf("read response at cycle %0d with no read outstanding", cycle));
    if (s_axi_bvalid && s_axi_bready) begin
      judge_access(write_index, s_axi_bresp, 32'd0);
      report_first(write_index, s_axi_bresp, 32'd0);
      write_index = -1;
    end
    if (s_axi_rvalid && s_axi_rready) begin
      judge_access(read_index, s_axi_rresp, s_axi_rdata);
      report_first(read_index, s_axi_rresp, s_axi_rdata);
      read_index = -1;
    end
    if (write_index >= 0) begin
      entry = access_table[write_index];
      if (cycle > int'(entry[19:0]) + int'(entry[31:20]))
        fail($sformatf("write %0d to %03h has no response %0d cycles after cycle %0d", write_index, entry[51:40], entry[31:20], entry[19:0]));
    end
    if (read_index >= 0) begin
      entry = access_table[read_index];
      if (cycle > int'(entry[19:0]) + int'(entry[31:20]))
        fail($sformatf("read %0d of %03h has no response %0d cycles after cycle %0d", read_index, entry[51:40], entry[31:20], entry[19:0]));
    end
  endtask

  function automatic void report_first(int index, logic [1:0] got_response, logic [31:0] got_data);
    string kind;
    if (!first_after_reset)
      return;
    first_after_reset = 1'b0;
    kind = "read";
    if (access_table[index][32])
      kind = "write";
    $display("cycle %0d: first access after the AXI reset, %s of %03h, answered %0d with %08h as expected", cycle,
             kind, access_table[index][51:40], got_response, got_data);
  endfunction

  // Check RVALID and BVALID after every axi_clk edge that samples axi_rst_n low
  // A slave must drive both low during reset (AMBA AXI protocol specification, Reset), so the check starts
  // at the first such edge, two edges before the slave's synchronized reset acts.
  task automatic check_axi_reset();
    int edge_cycle;
    edge_cycle = cycle - cycle % 2;
    if (cycle % 2 == 0) begin
      if (reset_sampled)
        reset_edges++;
      else if (reset_edges > 0) begin
        $display("cycle %0d: axi_rst_n released after %0d axi_clk edges, s_axi_rvalid and s_axi_bvalid low after each",
                 cycle, reset_edges);
        reset_edges = 0;
        first_after_reset = 1'b1;
      end
    end
    if (reset_sampled) begin
      if (s_axi_rvalid !== 1'b0)
        fail($sformatf("s_axi_rvalid is %b after the axi_clk edge at cycle %0d, which samples axi_rst_n low (edge %0d of the reset)",
                       s_axi_rvalid, edge_cycle, reset_edges));
      if (s_axi_bvalid !== 1'b0)
        fail($sformatf("s_axi_bvalid is %b after the axi_clk edge at cycle %0d, which samples axi_rst_n low (edge %0d of the reset)",
                       s_axi_bvalid, edge_cycle, reset_edges));
    end

    // Take the reset as the next edge will sample it
    if (cycle % 2 == 1)
      reset_sampled = !axi_rst_n;
  endtask

  // Compare every output with the model
  task automatic check_outputs(logic [79:0] entry);
    if (entry[69]) begin
      if (pix_out_valid != entry[36])
        mismatch("pix_out_valid", entry[36], pix_out_valid);
      if (pix_out_de != entry[37])
        mismatch("pix_out_de", entry[37], pix_out_de);
    end
    if (entry[70]) begin
      if (pix_out_red != entry[47:38])
        mismatch("pix_out_red", entry[47:38], pix_out_red);
      if (pix_out_green != entry[57:48])
        mismatch("pix_out_green", entry[57:48], pix_out_green);
      if (pix_out_blue != entry[67:58])
        mismatch("pix_out_blue", entry[67:58], pix_out_blue);
    end
    if (entry[71] && comp_wr_ready != entry[68])
      mismatch("comp_wr_ready", entry[68], comp_wr_ready);
    if (cycle >= 3) begin
      if (sense_out_valid != sense_valid_history[2])
        mismatch("sense_out_valid", sense_valid_history[2], sense_out_valid);
      if (sense_seen_history[2] && sense_out_data != sense_data_history[2]) begin
        $display("cycle %0d: sense_out_data expected %064h, got %064h", cycle, sense_data_history[2], sense_out_data);
        mismatch("sense_out_data", 1, 0);
      end
    end
    if (errors != 0)
      fail($sformatf("outputs differ from the model in cycle %0d", cycle));
  endtask

  // Count output pixels and time line starts through the block
  task automatic measure(logic [79:0] entry);
    logic [79:0] ahead;
    if (cycle + LATENCY < cycles) begin
      ahead = cycle_table[cycle + LATENCY];
      if (ahead[72] && entry[0] && entry[1] && !input_de_previous)
        input_starts.push_back(cycle);
    end
    if (entry[0])
      input_de_previous = entry[1];
    if (!entry[72])
      return;
    window_cycles++;
    if (pix_out_valid)
      window_pixels++;
    if (pix_out_valid && pix_out_de && !output_de_previous) begin
      if (input_starts.size() == 0)
        fail($sformatf("a line starts at the output in cycle %0d with none at the input", cycle));
      if (latency < 0)
        latency = cycle - input_starts[0];
      if (cycle - input_starts[0] != latency)
        fail($sformatf("latency %0d in cycle %0d after %0d before", cycle - input_starts[0], cycle, latency));
      void'(input_starts.pop_front());
      latency_pairs++;
    end
    if (pix_out_valid)
      output_de_previous = pix_out_de;
  endtask

  // Clocks with every axi_clk rising edge on a clk rising edge
  task automatic run_clocks();
    forever begin
      #(period_ps / 2000.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  endtask

  initial begin : watchdog
    #1;
    wait (cycles > 0);
    #((cycles + 4000) * period_ps / 1000.0);
    fail("watchdog expired");
  end

  initial begin : bench
    logic [79:0] entry;
    cycles = 0;
    start_inputs();
    load_run();
    fork
      run_clocks();
    join_none
    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #(period_ps / 4000.0);
      entry = cycle_table[cycle];
      drive_stream(entry);
      drive_beats();
      drive_axi();
      #((period_ps - period_ps / 4 - 60) / 1000.0);
      check_outputs(entry);
      check_axi_reset();
      measure(entry);
      if (presenting && comp_wr_ready) begin
        presenting = 1'b0;
        next_beat++;
      end
      if (cycle % 2 == 1)
        sample_axi();
      if (cycle % 10000 == 0 && cycle > 0)
        $display("cycle %0d of %0d: %0d beats taken, %0d accesses issued", cycle, cycles, next_beat, next_access);
    end
    if (next_beat != beats)
      fail($sformatf("only %0d of %0d compensation beats were taken", next_beat, beats));
    if (next_access != accesses || write_index >= 0 || read_index >= 0)
      fail($sformatf("only %0d of %0d AXI accesses were issued and answered", next_access, accesses));
    $display("checked %0d cycles, %0d beats and %0d accesses", cycles, beats, accesses);
    if (accesses != 0)
      $display("AXI accesses took %0d to %0d clk cycles from valid to response", fastest_access, slowest_access);
    if (info_table[4][0]) begin
      if (window_cycles == 0 || latency_pairs == 0)
        fail("the workload measured nothing");
      $display("FIGURE pixels_per_cycle %0.4f", real'(window_pixels) / real'(window_cycles));
      $display("FIGURE latency_cycles %0d", latency);
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
