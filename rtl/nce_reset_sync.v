// Reset synchronizer with a minimum hold of HOLD cycles.
// The pin is sampled by two plain flip-flops, because the scan flip-flops of
// the library have no asynchronous reset. The output is asserted as soon as
// the second flip-flop holds a low sample and is released only after the pin
// has been seen high for HOLD cycles in a row.
module nce_reset_sync #(
  parameter HOLD = 16
) (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_out_n
);

  reg       sample;
  reg       synced;
  reg [5:0] count;
  reg       released;

  always @(posedge clk) begin
    sample <= rst_in_n;
    synced <= sample;
  end

  // hold counter
  always @(posedge clk) begin
    if (!synced)
      count <= 6'd0;
    else if (count != HOLD)
      count <= count + 6'd1;
  end

  always @(posedge clk) begin
    released <= synced & (count == HOLD);
  end

  // The second sample is ANDed in, so that a two-cycle pulse already resets
  // the domain in the cycle after the pin rises.
  assign rst_out_n = released & synced;

endmodule
