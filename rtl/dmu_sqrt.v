// Square root

module dmu_sqrt (
  input         clk,
  input  [23:0] square,
  output [11:0] root
);

  // Take two result bits at once
  // With root r and digit d, the new root is 4r+d and the remainder falls by
  // 8rd+d*d. The three trials run side by side and leave one carry chain in
  // a stage instead of two in series.
  function [24:0] root_digit;
    input [11:0] remainder;
    input [11:0] partial_root;
    input [3:0]  radicand;
    reg   [15:0] partial;
    reg   [16:0] less_one;
    reg   [16:0] less_two;
    reg   [16:0] less_three;
    begin
      partial = {remainder, radicand};
      less_one = {1'b0, partial} - {2'b00, partial_root, 3'b001};
      less_two = {1'b0, partial} - {1'b0, partial_root, 4'b0100};
      less_three = {1'b0, partial} - {1'b0, partial_root, 4'b0000} - {2'b00, partial_root, 3'b000} - 17'd9;
      if (!less_three[16])
        root_digit = {partial_root[9:0], 2'd3, less_three[12:0]};
      else if (!less_two[16])
        root_digit = {partial_root[9:0], 2'd2, less_two[12:0]};
      else if (!less_one[16])
        root_digit = {partial_root[9:0], 2'd1, less_one[12:0]};
      else
        root_digit = {partial_root[9:0], 2'd0, partial[12:0]};
    end
  endfunction

  // Extract two bits a stage
  // The remainder never exceeds twice the partial root. After stage j it
  // fits in 2j+3 bits and the root in 2j+2 bits.
  genvar j;
  generate
    for (j = 0; j < 6; j = j + 1) begin : stage
      wire [11:0] remainder_in;
      wire [11:0] root_in;
      wire [3:0]  radicand_in;

      // Form the next digit
      wire [24:0] digit = root_digit(remainder_in, root_in, radicand_in);
      wire [11:0] root_next = digit[24:13];
      wire [12:0] remainder_next = digit[12:0];

      // Take the previous stage
      if (j == 0) begin : head
        assign remainder_in = 12'd0;
        assign root_in = 12'd0;
        assign radicand_in = square[23:20];
      end else begin : body
        assign remainder_in = {{(11-2*j){1'b0}}, stage[j-1].carry.remainder};
        assign root_in = {{(12-2*j){1'b0}}, stage[j-1].root_bits};
        assign radicand_in = stage[j-1].carry.radicand[23-4*j -: 4];
      end

      // Collect the root bits
      reg [2*j+1:0] root_bits;

      always @(posedge clk)
        root_bits <= root_next[2*j+1:0];

      // Keep the remainder and the radicand bits not yet brought down
      if (j < 5) begin : carry
        wire [19-4*j:0] radicand_next;
        reg  [2*j+2:0]  remainder;
        reg  [19-4*j:0] radicand;

        if (j == 0) begin : head
          assign radicand_next = square[19:0];
        end else begin : body
          assign radicand_next = stage[j-1].carry.radicand[19-4*j:0];
        end

        always @(posedge clk) begin
          remainder <= remainder_next[2*j+2:0];
          radicand <= radicand_next;
        end
      end
    end
  endgenerate

  assign root = stage[5].root_bits;

endmodule
