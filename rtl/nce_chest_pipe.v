// One register stage of the channel-estimate bus, placed twice
module nce_chest_pipe #(
  parameter WIDTH = 512
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output reg  [WIDTH-1:0] q
);

  always @(posedge clk) begin
    q <= d;
  end

endmodule
