// Core reset sequence

module dmu_reset_control (
  input      clk,
  input      rst_n,
  output     logic_reset,
  output     ports_blocked_next,
  output reg core_available
);

  wire rst_n_sampled;
  reg [3:0] reset_stage;

  dmu_sync u_sync (
    .clk(clk),
    .data_in(rst_n),
    .data_out(rst_n_sampled)
  );

  // Shift the reset through r0 to r3
  always @(posedge clk) begin
    reset_stage <= {reset_stage[2:0], ~rst_n_sampled};
  end

  assign logic_reset = reset_stage[2];

  // Block the ports while any of r0 to r4 is high
  // The port registers load the next state of r0 to r4, which lets r4 go without a flop of its own.
  assign ports_blocked_next = ~rst_n_sampled | (|reset_stage);

  always @(posedge clk) begin
    core_available <= ~ports_blocked_next;
  end

endmodule
