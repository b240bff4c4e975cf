// AXI4-Lite slave

module dmu_axi_slave (
  input             axi_clk,
  input             axi_rst_n,
  input             s_axi_awvalid,
  output            s_axi_awready,
  input      [11:0] s_axi_awaddr,
  input             s_axi_wvalid,
  output            s_axi_wready,
  input      [31:0] s_axi_wdata,
  input      [3:0]  s_axi_wstrb,
  output            s_axi_bvalid,
  input             s_axi_bready,
  output     [1:0]  s_axi_bresp,
  input             s_axi_arvalid,
  output            s_axi_arready,
  input      [11:0] s_axi_araddr,
  output            s_axi_rvalid,
  input             s_axi_rready,
  output     [31:0] s_axi_rdata,
  output     [1:0]  s_axi_rresp,
  output reg        request,
  output reg        request_write,
  output     [9:0]  request_address,
  output     [31:0] request_data,
  input             acknowledge,
  input             acknowledge_error,
  input      [31:0] acknowledge_data,
  input             core_available
);

  localparam OKAY = 2'b00;
  localparam SLVERR = 2'b10;

  // Delay the reset by two flops
  // axi_rst_n is synchronous to axi_clk. The slave's state follows it two
  // edges later, and only BVALID and RVALID follow the pin itself.
  wire axi_rst_n_sampled;

  dmu_sync u_sync (
    .clk(axi_clk),
    .data_in(axi_rst_n),
    .data_out(axi_rst_n_sampled)
  );

  wire axi_reset = ~axi_rst_n_sampled;

  reg aw_ready;
  reg w_ready;
  reg ar_ready;
  reg aw_full;
  reg w_full;
  reg ar_full;
  reg [9:0] aw_address;
  reg [31:0] w_data;
  reg w_strobe_full;
  reg [9:0] ar_address;
  reg b_pending;
  reg b_valid;
  reg [1:0] b_resp;
  reg r_pending;
  reg r_valid;
  reg [1:0] r_resp;
  reg [31:0] r_data;

  // Hold one beat of each request channel
  always @(posedge axi_clk) begin
    if (s_axi_awvalid & aw_ready) begin
      aw_address <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid & w_ready) begin
      w_data <= s_axi_wdata;
      w_strobe_full <= s_axi_wstrb == 4'hF;
    end
    if (s_axi_arvalid & ar_ready) begin
      ar_address <= s_axi_araddr[11:2];
    end
  end

  // Start one access at a time, the write first
  wire write_held = aw_full & w_full;
  wire read_held = ar_full;
  wire idle = ~request & ~acknowledge & ~b_pending & ~r_pending;
  wire start_write = idle & write_held;
  wire start_read = idle & ~write_held & read_held;
  wire start = start_write | start_read;

  // Pass the access to the core, or refuse it here
  wire forward = start & core_available & ~(start_write & ~w_strobe_full);
  wire refuse = start & ~forward;

  // End the access on the core's answer, or when the core goes into reset
  // The acknowledge wins over a reset that starts after the core acted.
  wire answered = request & acknowledge;
  wire abandoned = request & ~acknowledge & ~core_available;
  wire finish = refuse | answered | abandoned;
  wire finish_write = start ? start_write : request_write;
  wire finish_error = ~answered | acknowledge_error;
  wire [31:0] finish_data = answered ? acknowledge_data : 32'd0;

  always @(posedge axi_clk) begin
    if (axi_reset) begin
      request <= 1'b0;
    end else if (forward) begin
      request <= 1'b1;
    end else if (answered | abandoned) begin
      request <= 1'b0;
    end
  end

  always @(posedge axi_clk) begin
    if (forward) begin
      request_write <= start_write;
    end
  end

  assign request_address = request_write ? aw_address : ar_address;
  assign request_data = w_data;

  // Free the channels of a finished access
  // The readies stay low until the cycle after the synchronized reset ends, because a beat taken earlier would be lost.
  wire aw_full_next = (aw_full | (s_axi_awvalid & aw_ready)) & ~(finish & finish_write);
  wire w_full_next = (w_full | (s_axi_wvalid & w_ready)) & ~(finish & finish_write);
  wire ar_full_next = (ar_full | (s_axi_arvalid & ar_ready)) & ~(finish & ~finish_write);

  always @(posedge axi_clk) begin
    if (axi_reset) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      ar_full <= 1'b0;
      aw_ready <= 1'b0;
      w_ready <= 1'b0;
      ar_ready <= 1'b0;
    end else begin
      aw_full <= aw_full_next;
      w_full <= w_full_next;
      ar_full <= ar_full_next;
      aw_ready <= ~aw_full_next;
      w_ready <= ~w_full_next;
      ar_ready <= ~ar_full_next;
    end
  end

  // Send the write response
  // b_pending holds the response until it is taken. b_valid is its copy at
  // the pin, also cleared at every edge that samples axi_rst_n low, so that
  // BVALID is low from the first edge of an AXI reset. The rest of the slave
  // follows the reset two edges later.
  wire b_pending_next = axi_reset ? 1'b0 :
                        (finish & finish_write) ? 1'b1 :
                        s_axi_bready ? 1'b0 : b_pending;

  always @(posedge axi_clk) begin
    b_pending <= b_pending_next;
    b_valid <= b_pending_next & axi_rst_n;
  end

  always @(posedge axi_clk) begin
    if (axi_reset) begin
      b_resp <= OKAY;
    end else if (finish & finish_write) begin
      b_resp <= finish_error ? SLVERR : OKAY;
    end
  end

  // Send the read response
  // r_pending and r_valid as b_pending and b_valid
  wire r_pending_next = axi_reset ? 1'b0 :
                        (finish & ~finish_write) ? 1'b1 :
                        s_axi_rready ? 1'b0 : r_pending;

  always @(posedge axi_clk) begin
    r_pending <= r_pending_next;
    r_valid <= r_pending_next & axi_rst_n;
  end

  always @(posedge axi_clk) begin
    if (axi_reset) begin
      r_resp <= OKAY;
      r_data <= 32'd0;
    end else if (finish & ~finish_write) begin
      r_resp <= finish_error ? SLVERR : OKAY;
      r_data <= finish_data;
    end
  end

  assign s_axi_awready = aw_ready;
  assign s_axi_wready = w_ready;
  assign s_axi_arready = ar_ready;
  assign s_axi_bvalid = b_valid;
  assign s_axi_bresp = b_resp;
  assign s_axi_rvalid = r_valid;
  assign s_axi_rresp = r_resp;
  assign s_axi_rdata = r_data;

endmodule
