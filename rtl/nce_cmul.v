// Complex multiplier a * conj(b) with three real products (Gauss), pipelined over
// input, pre-add, partial-product and sum stages, so a product leaves four cycles
// after its operands. With k1 = bi (ai + aq), k2 = aq (bq - bi) and k3 = ai (bi + bq),
// re = k1 + k2 and im = k1 - k3.
module nce_cmul #(
  parameter WIDTH_A = 18,
  parameter WIDTH_B = 16
) (
  input  wire                             clk,
  input  wire signed [WIDTH_A-1:0]        a_i,
  input  wire signed [WIDTH_A-1:0]        a_q,
  input  wire signed [WIDTH_B-1:0]        b_i,
  input  wire signed [WIDTH_B-1:0]        b_q,
  output reg  signed [WIDTH_A+WIDTH_B:0]  re,
  output reg  signed [WIDTH_A+WIDTH_B:0]  im
);

  localparam LOW = WIDTH_B / 2;
  localparam HIGH = WIDTH_B + 1 - LOW;

  // input registers
  // The raw operands are registered ahead of the pre-adders because every caller
  // reaches these inputs through several levels of operand muxing.
  reg signed [WIDTH_A-1:0] a_i_in;
  reg signed [WIDTH_A-1:0] a_q_in;
  reg signed [WIDTH_B-1:0] b_i_in;
  reg signed [WIDTH_B-1:0] b_q_in;

  always @(posedge clk) begin
    a_i_in <= a_i;
    a_q_in <= a_q;
    b_i_in <= b_i;
    b_q_in <= b_q;
  end

  // pre-add
  reg signed [WIDTH_A:0]   a_sum;
  reg signed [WIDTH_A-1:0] ai;
  reg signed [WIDTH_A-1:0] aq;
  reg signed [WIDTH_B-1:0] bi;
  reg signed [WIDTH_B:0]   b_sum;
  reg signed [WIDTH_B:0]   b_diff;

  always @(posedge clk) begin
    a_sum <= a_i_in + a_q_in;
    ai <= a_i_in;
    aq <= a_q_in;
    bi <= b_i_in;
    b_sum <= b_i_in + b_q_in;
    b_diff <= b_q_in - b_i_in;
  end

  // partial products
  wire signed [LOW:0]      bi_low = {1'b0, bi[LOW-1:0]};
  wire signed [HIGH-2:0]   bi_high = bi[WIDTH_B-1:LOW];
  wire signed [LOW:0]      sum_low = {1'b0, b_sum[LOW-1:0]};
  wire signed [HIGH-1:0]   sum_high = b_sum[WIDTH_B:LOW];
  wire signed [LOW:0]      diff_low = {1'b0, b_diff[LOW-1:0]};
  wire signed [HIGH-1:0]   diff_high = b_diff[WIDTH_B:LOW];

  reg signed [WIDTH_A+LOW+1:0]  k1_low;
  reg signed [WIDTH_A+HIGH-1:0] k1_high;
  reg signed [WIDTH_A+LOW:0]    k2_low;
  reg signed [WIDTH_A+HIGH-1:0] k2_high;
  reg signed [WIDTH_A+LOW:0]    k3_low;
  reg signed [WIDTH_A+HIGH-1:0] k3_high;

  always @(posedge clk) begin
    k1_low <= a_sum * bi_low;
    k1_high <= a_sum * bi_high;
    k2_low <= aq * diff_low;
    k2_high <= aq * diff_high;
    k3_low <= ai * sum_low;
    k3_high <= ai * sum_high;
  end

  // sums
  always @(posedge clk) begin
    re <= ((k1_high + k2_high) <<< LOW) + k1_low + k2_low;
    im <= ((k1_high - k3_high) <<< LOW) + k1_low - k3_low;
  end

endmodule
