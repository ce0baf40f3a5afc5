// Pipelined CORDIC rotator whose iteration stages form a ring of RING, which every item passes
// 18 / RING times. A burst of up to RING items enters on consecutive cycles and leaves 19 cycles
// later through the gain stage. A rotation angle runs two cycles ahead of its burst and keeps the
// turn of every iteration for all of its items, while a vectoring item turns on its own Y with
// its angle tracked alongside. Y is held inverted wherever the iteration that reads it turns
// counterclockwise, so that both updates are plain additions.
module nce_cordic #(
  parameter RING = 9,
  parameter VECTORING = 1,
  parameter NEGATE_ANGLE = 0,
  parameter [1:0] NEGATE = 2'b00,
  parameter GAIN = 1,
  parameter PARTNER = 0
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        enter,
  input  wire        vectoring,
  input  wire        start,
  input  wire        negate_x,
  input  wire        negate_y,
  input  wire [21:0] x_in,
  input  wire [21:0] y_in,
  input  wire [23:0] z_in,
  input  wire        z_carry,
  input  wire [17:0] direction_in,
  output wire [17:0] direction_out,
  input  wire [58:0] share_in,
  output wire [58:0] share_out,
  output wire [23:0] x_out,
  output wire [23:0] y_out,
  output wire [23:0] z_out
);

  // The checks start once a reset has been seen: until then the registers
  // hold whatever they powered up with. Only the checks read this register,
  // so synthesis removes it together with them.
  reg checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  localparam W = 28;
  localparam STEPS = 18;
  localparam PASSES = STEPS / RING;
  localparam PASS_BITS = PASSES > 4 ? 3 : PASSES > 2 ? 2 : 1;
  localparam KINV = 636751;

  // Each signed term of X * KINV is added as an unsigned field with its sign bit inverted, and
  // the offsets that this leaves, the +1 of every subtracted term and the rounding half are
  // gathered in one constant.
  localparam [47:0] BIAS = (48'd1 << 23) + (48'd1 << 14) + (48'd1 << 11) + (48'd1 << 8) + 48'd1
    - (48'd1 << 46) - (48'd1 << 44) - (48'd1 << 41) - (48'd1 << 38)
    - (48'd1 << 35) - (48'd1 << 33) - (48'd1 << 31) - (48'd1 << 27);

  function [23:0] atan_step;
    input [4:0] i;
    input negative;
    reg [23:0] value;
    begin
      case (i)
        5'd0: value = 24'd2097152;
        5'd1: value = 24'd1238021;
        5'd2: value = 24'd654136;
        5'd3: value = 24'd332050;
        5'd4: value = 24'd166669;
        5'd5: value = 24'd83416;
        5'd6: value = 24'd41718;
        5'd7: value = 24'd20860;
        5'd8: value = 24'd10430;
        5'd9: value = 24'd5215;
        5'd10: value = 24'd2608;
        5'd11: value = 24'd1304;
        5'd12: value = 24'd652;
        5'd13: value = 24'd326;
        5'd14: value = 24'd163;
        5'd15: value = 24'd81;
        5'd16: value = 24'd41;
        default: value = 24'd20;
      endcase
      atan_step = negative ? -value : value;
    end
  endfunction

  // X * KINV / 2^24 rounded half to even, negated when v holds ~X. KINV = 2^19 + 2^17 -
  // 2^14 - 2^11 - 2^8 + 2^6 + 2^4 - 1, and -X = ~X + 1, so a negated product is
  // ~X * KINV + KINV. A tie needs X = 2^23 modulo 2^24, because KINV is odd.
  function [23:0] scale;
    input [W-1:0] v;
    input negate;
    reg [W-1:0] plus;
    reg [W-1:0] minus;
    reg [47:0] product;
    reg tie;
    begin
      plus = {~v[W-1], v[W-2:0]};
      minus = {v[W-1], ~v[W-2:0]};
      product = (plus << 19) + (plus << 17) + (minus << 14) + (minus << 11) + (minus << 8)
        + (plus << 6) + (plus << 4) + minus + (negate ? BIAS + KINV : BIAS);
      tie = v[23:0] == (negate ? 24'h7fffff : 24'h800000);
      scale = {product[47:25], product[24] & !tie};
    end
  endfunction

  // stage outputs
  wire [RING*W-1:0] x_link;
  wire [RING*W-1:0] y_link;
  wire [RING-1:0] valid_link;
  wire [RING*PASS_BITS-1:0] pass_link;
  wire [RING-1:0] vector_link;
  wire [RING-1:0] turn_link;
  wire [2*RING-1:0] negate_link;

  wire [W-1:0] x_last = x_link[(RING-1)*W +: W];
  wire [W-1:0] y_last = y_link[(RING-1)*W +: W];
  wire [1:0] negate_last = negate_link[2*RING-2 +: 2];
  wire [PASS_BITS-1:0] pass_last = pass_link[(RING-1)*PASS_BITS +: PASS_BITS];
  wire again = valid_link[RING-1] && pass_last != PASSES - 1;

  // An item in its last iteration, registered on its own to drive the gain's input select.
  reg finish;

  always @(posedge clk) begin
    if (!rst_n)
      finish <= 1'b0;
    else
      finish <= valid_link[RING-2] && pass_link[(RING-2)*PASS_BITS +: PASS_BITS] == PASSES - 1;
  end

  // angle tracking, or a partner's turns in a rotator without it
  wire [RING-1:0] vector_turn;
  wire [STEPS-1:0] direction;

  generate
    if (VECTORING) begin : g_angle
      reg tracking;
      reg [4:0] iteration;
      reg [23:0] angle;
      reg vector_mode;
      reg [STEPS-1:0] kept;

      wire begin_vector = enter && vectoring;
      wire begin_angle = begin_vector || start;
      wire tracked = begin_angle || tracking;
      wire [23:0] angle_base = begin_angle ? z_in : angle;
      wire carry = start && z_carry;
      wire vector_now = begin_angle ? begin_vector : vector_mode;
      wire at_zero = ~angle_base[23] || (carry && &angle_base);
      wire turn = vector_now ? |vector_turn : at_zero;

      // NEGATE_ANGLE keeps a vectoring angle as its negative.
      wire downward = vector_now && NEGATE_ANGLE ? !turn : turn;

      // iteration of the tracked angle, back at 0 when idle
      always @(posedge clk) begin
        if (!rst_n) begin
          tracking <= 1'b0;
          iteration <= 5'd0;
        end else if (tracked && iteration != STEPS - 1) begin
          tracking <= 1'b1;
          iteration <= iteration + 5'd1;
        end else begin
          tracking <= 1'b0;
          iteration <= 5'd0;
        end
      end

      always @(posedge clk) begin
        if (tracked) begin
          angle <= angle_base + atan_step(iteration, downward) + {23'd0, carry};
          kept[iteration] <= turn;
        end
        if (begin_angle)
          vector_mode <= begin_vector;
      end

      assign direction = kept;
      assign direction_out = kept;
      assign z_out = angle;

      // One angle at a time, and a rotation's items two cycles behind its angle, because a stage
      // needs the turn of the iteration after its own.
      always @(posedge clk) begin
        if (checking && rst_n && begin_angle)
          assert (!tracking);
        if (checking && rst_n && enter && !vectoring && tracking && !vector_mode)
          assert (iteration >= 5'd2);
      end
    end else begin : g_partner
      assign direction = direction_in;
      assign direction_out = {STEPS{1'b0}};
      assign z_out = 24'd0;
    end
  endgenerate

  // ring entry
  wire new_vector = VECTORING && vectoring;
  wire new_turn = new_vector ? y_in[21] : direction[0];
  wire [W-1:0] x_new = {{2{x_in[21]}}, x_in, 4'd0};
  wire [W-1:0] y_new = {{2{y_in[21]}}, y_in, 4'd0} ^ {W{new_turn}};
  wire [W-1:0] x_entry = again ? x_last : x_new;
  wire [W-1:0] y_entry = again ? y_last : y_new;
  wire [1:0] negate_entry = (again ? negate_last : {negate_y, negate_x}) & NEGATE;
  wire vector_entry = VECTORING && (again ? vector_link[RING-1] : enter && vectoring);
  wire turn_entry = again ? turn_link[RING-1] : new_turn;

  // iteration stages
  genvar j;
  generate
    for (j = 0; j < RING; j = j + 1) begin : g_stage
      wire [W-1:0] x0;
      wire [W-1:0] y0;
      wire [PASS_BITS-1:0] pass;
      wire valid;
      wire vector;
      wire carried;
      wire [1:0] negate;

      if (j == 0) begin : g_entry
        assign x0 = x_entry;
        assign y0 = y_entry;
        assign pass = again ? pass_last + 1'b1 : {PASS_BITS{1'b0}};
        assign valid = again || enter;
        assign vector = vector_entry;
        assign carried = turn_entry;
        assign negate = negate_entry;
      end else begin : g_link
        assign x0 = x_link[(j-1)*W +: W];
        assign y0 = y_link[(j-1)*W +: W];
        assign pass = pass_link[(j-1)*PASS_BITS +: PASS_BITS];
        assign valid = valid_link[j-1];
        assign vector = vector_link[j-1];
        assign carried = turn_link[j-1];
        assign negate = negate_link[2*j-2 +: 2];
      end

      // counterclockwise when turn is set
      wire [4:0] iteration = j + RING * pass;
      wire kept_turn = direction[iteration];
      wire turn = vector ? carried : kept_turn;
      assign vector_turn[j] = vector && carried;

      // turn of the iteration that reads this stage's Y, none after the last
      wire last = j == RING - 1 && pass == PASSES - 1;
      wire next_turn = !last && direction[iteration + 5'd1];

      // X - (Y >> i) is X + (~Y >> i) + 1, and ~(Y - (X >> i)) is ~Y + (~X >> i) + 1. At
      // stage 0 only a returning item is shifted, because a new one starts at iteration 0.
      wire [W-1:0] x_source = j == 0 ? x_last : x0;
      wire [W-1:0] y_source = j == 0 ? y_last : y0;
      reg [W-1:0] y_shift;
      reg [W-1:0] x_shift;
      integer k;

      always @* begin
        y_shift = $signed(y_source) >>> j;
        x_shift = $signed(~x_source) >>> j;
        for (k = 1; k < PASSES; k = k + 1) begin
          if (pass == k) begin
            y_shift = $signed(y_source) >>> (j + RING * k);
            x_shift = $signed(~x_source) >>> (j + RING * k);
          end
        end
        if (j == 0 && !again) begin
          y_shift = y_new;
          x_shift = ~x_new;
        end
      end

      wire [W:0] x_sum = {x0, turn} + {y_shift, turn};
      wire [W:0] y_sum = {y0, 1'b1} + {x_shift, 1'b1};
      wire y_sign = y_sum[W];
      wire flip = vector ? y_sign : turn ^ next_turn;

      // The last iteration leaves X and Y inverted where their products are to be negated.
      wire [W-1:0] x_next = x_sum[W:1] ^ {W{last && negate[0]}};
      wire [W-1:0] y_next = y_sum[W:1] ^ {W{flip ^ (last && negate[1])}};

      reg [W-1:0] x_step;
      reg [W-1:0] y_step;
      reg [PASS_BITS-1:0] pass_step;
      reg valid_step;
      reg vector_step;
      reg turn_step;
      reg [1:0] negate_step;

      always @(posedge clk) begin
        x_step <= x_next;
        y_step <= y_next;
        pass_step <= pass;
        turn_step <= turn ^ y_sign;
        negate_step <= negate;
      end

      always @(posedge clk) begin
        if (!rst_n) begin
          valid_step <= 1'b0;
          vector_step <= 1'b0;
        end else begin
          valid_step <= valid;
          vector_step <= vector;
        end
      end

      assign x_link[j*W +: W] = x_step;
      assign y_link[j*W +: W] = y_step;
      assign pass_link[j*PASS_BITS +: PASS_BITS] = pass_step;
      assign valid_link[j] = valid_step;
      assign vector_link[j] = vector_step;
      assign turn_link[j] = turn_step;
      assign negate_link[2*j +: 2] = negate_step;
    end
  endgenerate

  // A new item may not take stage 0 from one that comes round for another pass.
  always @(posedge clk) begin
    if (checking && rst_n && enter)
      assert (!again);
  end

  // Gain correction, for a PARTNER's finished items too, {finish, negate, y, x} on share_in. A
  // rotator without it hands its own over on share_out.
  generate
    if (GAIN) begin : g_gain
      reg [23:0] x_gain;
      reg [23:0] y_gain;

      wire partner = PARTNER && share_in[58];
      wire [W-1:0] x_final = partner ? share_in[W-1:0] : x_last;
      wire [W-1:0] y_final = partner ? share_in[2*W-1:W] : y_last;
      wire [1:0] negate_final = partner ? share_in[2*W +: 2] : negate_last;

      always @(posedge clk) begin
        x_gain <= scale(x_final, negate_final[0]);
        y_gain <= scale(y_final, negate_final[1]);
      end

      assign x_out = x_gain;
      assign y_out = y_gain;
      assign share_out = 59'd0;

      // a partner's item never finishes beside one of the ring's own
      always @(posedge clk) begin
        if (checking && rst_n && finish)
          assert (!partner);
      end
    end else begin : g_handoff
      assign x_out = 24'd0;
      assign y_out = 24'd0;
      assign share_out = {finish, negate_last, y_last, x_last};
    end
  endgenerate

endmodule
