// Pipelined CORDIC rotator with one iteration per stage, followed by the gain correction.
// An item in either mode can enter every cycle and leaves 20 cycles later. Items arrive
// folded (a vectoring item with x >= 0 and its start angle in z, a rotation item with its
// angle in [-pi/2, pi/2)), so a residual angle loses a bit per stage, and the angle of the
// vectoring item in flight is summed in one accumulator. The gain stages multiply X and Y by
// KINV, negated on request, and round half to even.
module nce_cordic (
  input  wire        clk,
  input  wire        vectoring,
  input  wire        negate_x,
  input  wire        negate_y,
  input  wire [21:0] x_in,
  input  wire [21:0] y_in,
  input  wire [23:0] z_in,
  output reg  [23:0] x_out,
  output reg  [23:0] y_out,
  output reg  [23:0] z_out
);

  localparam W = 28;
  localparam STEPS = 18;
  localparam KINV = 636751;

  function [23:0] atan_step;
    input integer i;
    begin
      case (i)
        0: atan_step = 24'd2097152;
        1: atan_step = 24'd1238021;
        2: atan_step = 24'd654136;
        3: atan_step = 24'd332050;
        4: atan_step = 24'd166669;
        5: atan_step = 24'd83416;
        6: atan_step = 24'd41718;
        7: atan_step = 24'd20860;
        8: atan_step = 24'd10430;
        9: atan_step = 24'd5215;
        10: atan_step = 24'd2608;
        11: atan_step = 24'd1304;
        12: atan_step = 24'd652;
        13: atan_step = 24'd326;
        14: atan_step = 24'd163;
        15: atan_step = 24'd81;
        16: atan_step = 24'd41;
        default: atan_step = 24'd20;
      endcase
    end
  endfunction

  // iteration stages
  wire [(STEPS+1)*W-1:0] x_link;
  wire [(STEPS+1)*W-1:0] y_link;
  wire [(STEPS+1)*24-1:0] z_link;
  wire [STEPS:0] mode_link;
  wire [2*STEPS+1:0] negate_link;

  assign x_link[W-1:0] = {{(W-26){x_in[21]}}, x_in, 4'd0};
  assign y_link[W-1:0] = {{(W-26){y_in[21]}}, y_in, 4'd0};
  assign z_link[23:0] = z_in;
  assign mode_link[0] = vectoring;
  assign negate_link[1:0] = {negate_y, negate_x};

  wire [STEPS-1:0] vector_at;
  wire [STEPS-1:0] vector_turn;
  wire [24*STEPS-1:0] vector_atan;

  genvar i;
  generate
    for (i = 0; i < STEPS; i = i + 1) begin : g_step
      wire [W-1:0] x0 = x_link[i*W +: W];
      wire [W-1:0] y0 = y_link[i*W +: W];
      wire [23:0] z0 = z_link[i*24 +: 24];
      wire mode = mode_link[i];
      wire turn = mode ? y0[W-1] : ~z0[23];
      wire [W-1:0] y_shift = $signed(y0) >>> i;
      wire [W-1:0] x_shift = $signed(x0) >>> i;
      wire [23:0] z_next = turn ? z0 - atan_step(i) : z0 + atan_step(i);

      // After iteration i a rotation angle is within +-atan(2^-i), in 23 - i bits.
      reg [W-1:0] x_step;
      reg [W-1:0] y_step;
      reg [22-i:0] z_step;
      reg mode_step;
      reg [1:0] negate_step;

      wire [W-1:0] x_next = turn ? x0 - y_shift : x0 + y_shift;
      wire [W-1:0] y_next = turn ? y0 + x_shift : y0 - x_shift;

      // The last stage stores X and Y complemented where the product is to be negated,
      // which keeps the flag fanout out of the gain stage.
      wire last = i == STEPS - 1;
      wire [1:0] negate = negate_link[2*i +: 2];

      // counterclockwise when turn is set
      always @(posedge clk) begin
        x_step <= x_next ^ {W{last && negate[0]}};
        y_step <= y_next ^ {W{last && negate[1]}};
        z_step <= z_next[22-i:0];
        mode_step <= mode;
        negate_step <= negate;
      end

      assign x_link[(i+1)*W +: W] = x_step;
      assign y_link[(i+1)*W +: W] = y_step;
      assign z_link[(i+1)*24 +: 24] = {{(i+1){z_step[22-i]}}, z_step};
      assign mode_link[i+1] = mode_step;
      assign negate_link[2*(i+1) +: 2] = negate_step;

      assign vector_at[i] = mode;
      assign vector_turn[i] = mode & turn;
      assign vector_atan[i*24 +: 24] = mode ? atan_step(i) : 24'd0;
    end
  endgenerate

  // Only one vectoring item may be in flight, because its angle has a single accumulator.
  // Vectoring items must therefore enter at least 18 cycles apart.
  reg [23:0] angle;
  reg [23:0] atan_now;
  integer k;

  always @* begin
    atan_now = 24'd0;
    for (k = 0; k < STEPS; k = k + 1)
      atan_now = atan_now | vector_atan[k*24 +: 24];
  end

  wire [23:0] angle_base = vectoring ? z_in : angle;

  always @(posedge clk) begin
    if (|vector_at)
      angle <= |vector_turn ? angle_base - atan_now : angle_base + atan_now;
  end

  always @(posedge clk) begin
    if (vectoring)
      assert (mode_link[STEPS-1:1] == 0);
  end

  // X * KINV / 2^24 as {floor, round-up bit}, negated when value holds ~X
  function [24:0] scale;
    input [W-1:0] value;
    input negate;
    reg [47:0] a;
    reg [47:0] t0;
    reg [47:0] t1;
    reg [47:0] t2;
    reg [47:0] t3;
    reg [47:0] t4;
    reg [47:0] t5;
    reg [47:0] t6;
    reg [47:0] t7;
    reg [47:0] t8;
    reg [47:0] s0;
    reg [47:0] c0;
    reg [47:0] s1;
    reg [47:0] c1;
    reg [47:0] s2;
    reg [47:0] c2;
    reg [47:0] s3;
    reg [47:0] c3;
    reg [47:0] s4;
    reg [47:0] c4;
    reg [47:0] s5;
    reg [47:0] c5;
    reg [47:0] s6;
    reg [47:0] c6;
    reg [47:0] product;
    begin
      // -X = ~X + 1, so a negated product is ~X * KINV + KINV
      a = {{(48-W){value[W-1]}}, value};

      // KINV = 2^19 + 2^17 - 2^14 - 2^11 - 2^8 + 2^6 + 2^4 - 1, each subtraction as ~t + 1
      t0 = a << 19;
      t1 = a << 17;
      t2 = ~(a << 14);
      t3 = ~(a << 11);
      t4 = ~(a << 8);
      t5 = a << 6;
      t6 = a << 4;
      t7 = ~a;
      t8 = negate ? 48'd4 + KINV : 48'd4;

      // carry-save tree
      s0 = t0 ^ t1 ^ t2;
      c0 = ((t0 & t1) | (t0 & t2) | (t1 & t2)) << 1;
      s1 = t3 ^ t4 ^ t5;
      c1 = ((t3 & t4) | (t3 & t5) | (t4 & t5)) << 1;
      s2 = t6 ^ t7 ^ t8;
      c2 = ((t6 & t7) | (t6 & t8) | (t7 & t8)) << 1;
      s3 = s0 ^ c0 ^ s1;
      c3 = ((s0 & c0) | (s0 & s1) | (c0 & s1)) << 1;
      s4 = c1 ^ s2 ^ c2;
      c4 = ((c1 & s2) | (c1 & c2) | (s2 & c2)) << 1;
      s5 = s3 ^ c3 ^ s4;
      c5 = ((s3 & c3) | (s3 & s4) | (c3 & s4)) << 1;
      s6 = s5 ^ c5 ^ c4;
      c6 = ((s5 & c5) | (s5 & c4) | (c5 & c4)) << 1;
      product = s6 + c6;

      // round half to even at bit 24
      scale = {product[47:24], product[23] & ((|product[22:0]) | product[24])};
    end
  endfunction

  // gain correction
  wire [W-1:0] x_final = x_link[STEPS*W +: W];
  wire [W-1:0] y_final = y_link[STEPS*W +: W];
  wire [1:0] negate_final = negate_link[2*STEPS +: 2];

  reg [24:0] x_gain;
  reg [24:0] y_gain;
  reg [23:0] z_gain;

  always @(posedge clk) begin
    x_gain <= scale(x_final, negate_final[0]);
    y_gain <= scale(y_final, negate_final[1]);
    z_gain <= angle;
  end

  always @(posedge clk) begin
    x_out <= x_gain[24:1] + {23'd0, x_gain[0]};
    y_out <= y_gain[24:1] + {23'd0, y_gain[0]};
    z_out <= z_gain;
  end

endmodule
