// Restoring divider. The first step compares the numerator with the divisor
// without doubling, and every further step doubles the remainder first, so after
// n steps the quotient bits are floor(numerator 2^(n-1) / divisor) as long as
// numerator < 2 divisor. The result is that value halved with ties to even.
module nce_divider #(
  parameter WIDTH = 51,
  parameter QUOTIENT = 24
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,
  input  wire                load_divisor,
  input  wire [WIDTH-1:0]    denominator,
  input  wire                start,
  input  wire [WIDTH-1:0]    numerator,
  input  wire [4:0]          steps,
  output reg                 done,
  output reg  [QUOTIENT-1:0] quotient
);

  reg                busy;
  reg                first;
  reg [4:0]          count;
  reg [WIDTH-1:0]    remainder;
  reg [WIDTH-1:0]    divisor;
  reg [QUOTIENT-1:0] bits;

  // control
  always @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      first <= 1'b0;
      count <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= busy && count == 5'd0;
      if (start) begin
        busy <= 1'b1;
        first <= 1'b1;
        count <= steps;
      end else if (busy && count == 5'd0) begin
        busy <= 1'b0;
      end else if (busy) begin
        first <= 1'b0;
        count <= count - 5'd1;
      end
    end
  end

  // one quotient bit per cycle
  wire [WIDTH:0]   trial = first ? {1'b0, remainder} : {remainder, 1'b0};
  wire [WIDTH+1:0] difference = {1'b0, trial} - {2'd0, divisor};
  wire             fits = !difference[WIDTH+1];
  wire             step = busy && count != 5'd0;
  wire             work_clk;
  wire             divisor_clk;

  nce_clkgate u_work_gate (
    .clk         (clk),
    .enable      (start || step),
    .test_enable (scan_en),
    .gated_clk   (work_clk)
  );

  nce_clkgate u_divisor_gate (
    .clk         (clk),
    .enable      (load_divisor),
    .test_enable (scan_en),
    .gated_clk   (divisor_clk)
  );

  always @(posedge divisor_clk) begin
    divisor <= denominator;
  end

  always @(posedge work_clk) begin
    if (start) begin
      remainder <= numerator;
      bits <= {QUOTIENT{1'b0}};
    end else begin
      remainder <= fits ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
      bits <= {bits[QUOTIENT-2:0], fits};
    end
  end

  // round half to even on the last bit
  wire round_up = bits[0] && (remainder != {WIDTH{1'b0}} || bits[1]);

  always @(posedge clk) begin
    if (busy && count == 5'd0) begin
      quotient <= {1'b0, bits[QUOTIENT-1:1]} + {{(QUOTIENT-1){1'b0}}, round_up};
    end
  end

endmodule
