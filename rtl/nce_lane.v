// One Jacobi rotation on the pair (p, q), run on a fixed schedule through three CORDICs. C1
// vectors a[p][q] and then removes phi from the v side of every update pair, while C2 vectors
// (|d|, +-2r) and then rotates the real parts of the pairs, beside C3 on the imaginary parts. The
// 2x2 block is written as soon as m is known, and ready comes one cycle before the last write,
// so the next rotation reads in the cycle of it.
module nce_lane #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [2:0]  p,
  input  wire [2:0]  q,
  output wire        ready,
  output reg         clamped,

  output reg  [5:0]  rd_addr0,
  output reg  [5:0]  rd_addr1,
  output reg  [5:0]  rd_addr2,
  output wire        rd_update0,
  output wire        rd_update1,
  output wire        rd_update2,
  input  wire [39:0] rd_data0,
  input  wire [39:0] rd_data1,
  input  wire [39:0] rd_data2,
  output reg         wr_en0,
  output reg         wr_en1,
  output reg  [5:0]  wr_addr0,
  output reg  [5:0]  wr_addr1,
  output reg  [39:0] wr_data0,
  output reg  [39:0] wr_data1
);

  localparam PAIRS = 2 * B - 2;
  localparam V_BASE = 24;
  localparam STEPS = 18;
  localparam LATENCY = STEPS + 1;

  // Rotator ring size, a divisor of STEPS. The pairs after the first RING of a burst wait until
  // the first ones have left the ring. At B = 4 a ring of three costs 15 cycles of R (81 against
  // 66 with a ring of six) and saves about 2,000 cells, and R still fits the tile's latency. At
  // B = 5 and 6 R is short, so the ring has nine.
  localparam RING = B <= 4 ? 3 : 9;
  localparam WAIT = STEPS - RING;
  localparam SPAN = PAIRS + WAIT * ((PAIRS - 1) / RING);

  // C3 shares C1's gain stage when C1's last item leaves before C3's first.
  localparam SHARE = SPAN <= LATENCY;

  // schedule in steps, step 0 being the cycle of the angle reads
  localparam VECTOR_IN = 2;
  localparam PHASE_IN = VECTOR_IN + STEPS + 2;
  localparam MAGNITUDE_IN = VECTOR_IN + LATENCY;
  localparam ROTATE_IN = PHASE_IN + LATENCY;
  localparam MAGNITUDE_OUT = MAGNITUDE_IN + LATENCY;
  localparam ROTATE_OUT = ROTATE_IN + LATENCY;
  localparam V_READ = PHASE_IN - 2;
  localparam U_READ = ROTATE_IN - 2;
  localparam LAST_WRITE = ROTATE_OUT + SPAN;

  // triangle address of (j, k), j <= k
  function [5:0] tri_addr;
    input [2:0] j;
    input [2:0] k;
    begin
      tri_addr = j * B - (j * (j - 1)) / 2 + (k - j);
    end
  endfunction

  // pair n of the burst at this slot, as {hit, n}
  function [6:0] slot_pair;
    input [6:0] slot;
    begin
      if (slot < RING && slot < SPAN)
        slot_pair = {1'b1, slot[5:0]};
      else if (slot >= STEPS && slot < STEPS + RING && slot < SPAN)
        slot_pair = {1'b1, slot[5:0] - WAIT[5:0]};
      else
        slot_pair = 7'd0;
    end
  endfunction

  // update pair n as {V entry, conj u, conj v, u address, v address}
  function [14:0] pair_info;
    input [2:0] row_p;
    input [2:0] row_q;
    input [5:0] n;
    reg [2:0] k;
    reg [5:0] u_addr;
    reg [5:0] v_addr;
    begin
      if (n < B - 2) begin
        k = n[2:0];
        if (k >= row_p)
          k = k + 3'd1;
        if (k >= row_q)
          k = k + 3'd1;
        u_addr = (k < row_p) ? tri_addr(k, row_p) : tri_addr(row_p, k);
        v_addr = (k < row_q) ? tri_addr(k, row_q) : tri_addr(row_q, k);
        pair_info = {1'b0, k > row_p, k > row_q, u_addr, v_addr};
      end else begin
        k = n - (B - 2);
        u_addr = V_BASE + k * B + row_p;
        v_addr = V_BASE + k * B + row_q;
        pair_info = {3'b100, u_addr, v_addr};
      end
    end
  endfunction

  // clamp to 20 bits, or for V to 16 bits sign-extended, as {clamped, value}
  function [20:0] clamp_field;
    input signed [24:0] value;
    input narrow;
    begin
      if (narrow && value > 25'sd32767)
        clamp_field = {1'b1, 20'h07fff};
      else if (narrow && value < -25'sd32768)
        clamp_field = {1'b1, 20'hf8000};
      else if (value > 25'sd524287)
        clamp_field = {1'b1, 20'h7ffff};
      else if (value < -25'sd524288)
        clamp_field = {1'b1, 20'h80000};
      else
        clamp_field = {1'b0, value[19:0]};
    end
  endfunction

  // step counter
  reg active;
  reg [6:0] step;
  reg [2:0] row_p;
  reg [2:0] row_q;

  assign ready = !active || step == LAST_WRITE - 1;

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      step <= 7'd0;
    end else if (start) begin
      active <= 1'b1;
      step <= 7'd0;
    end else if (active && step == LAST_WRITE - 1) begin
      active <= 1'b0;
    end else if (active) begin
      step <= step + 7'd1;
    end
  end

  always @(posedge clk) begin
    if (start) begin
      row_p <= p;
      row_q <= q;
    end
  end

  wire [5:0] pq_addr = tri_addr(row_p, row_q);
  wire [5:0] pp_addr = tri_addr(row_p, row_p);
  wire [5:0] qq_addr = tri_addr(row_q, row_q);

  // bursts, each decoded one cycle ahead of its use
  wire [6:0] v_slot = slot_pair(step - (V_READ - 1));
  wire [6:0] u_slot = slot_pair(step - (U_READ - 1));
  wire [6:0] phase_slot = slot_pair(step - (PHASE_IN - 1));
  wire [6:0] rotate_slot = slot_pair(step - (ROTATE_IN - 1));
  wire [6:0] write_slot = slot_pair(step - (ROTATE_OUT - 1));

  wire [14:0] v_info_next = pair_info(row_p, row_q, v_slot[5:0]);
  wire [14:0] u_info_next = pair_info(row_p, row_q, u_slot[5:0]);
  wire [14:0] w_info_next = pair_info(row_p, row_q, write_slot[5:0]);

  reg v_read;
  reg u_read;
  reg phase_enter;
  reg rotate_enter;
  reg write_back;
  reg [14:0] w_info;
  reg conj_v_early;
  reg conj_v;
  reg [1:0] conj_pair_early;
  reg [1:0] conj_pair;
  reg [1:0] conj_pair_late;

  always @(posedge clk) begin
    if (!rst_n) begin
      v_read <= 1'b0;
      u_read <= 1'b0;
      phase_enter <= 1'b0;
      rotate_enter <= 1'b0;
      write_back <= 1'b0;
    end else begin
      v_read <= active && v_slot[6];
      u_read <= active && u_slot[6];
      phase_enter <= active && phase_slot[6];
      rotate_enter <= active && rotate_slot[6];
      write_back <= active && write_slot[6];
    end
  end

  always @(posedge clk) begin
    w_info <= w_info_next;
    conj_v_early <= v_info_next[12];
    conj_v <= conj_v_early;
    conj_pair_early <= u_info_next[13:12];
    conj_pair <= conj_pair_early;
    conj_pair_late <= conj_pair;
  end

  // read ports
  always @(posedge clk) begin
    if (start) begin
      rd_addr0 <= tri_addr(p, q);
      rd_addr1 <= tri_addr(p, p);
      rd_addr2 <= tri_addr(q, q);
    end else begin
      rd_addr0 <= v_info_next[5:0];
      rd_addr1 <= u_info_next[11:6];
    end
  end

  // reads that start an update, for the hazard assertion
  wire angle_read = active && step == 0;

  assign rd_update0 = angle_read || v_read;
  assign rd_update1 = angle_read || u_read;
  assign rd_update2 = angle_read;

  wire signed [21:0] data0_i = {{2{rd_data0[19]}}, rd_data0[19:0]};
  wire signed [21:0] data0_q = {{2{rd_data0[39]}}, rd_data0[39:20]};
  wire signed [21:0] data1_i = {{2{rd_data1[19]}}, rd_data1[19:0]};
  wire signed [21:0] data1_q = {{2{rd_data1[39]}}, rd_data1[39:20]};

  wire [23:0] c1_x;
  wire [23:0] c1_y;
  wire [23:0] c1_z;
  wire [23:0] c2_x;
  wire [23:0] c2_y;
  wire [23:0] c2_z;

  // C1 keeps its vectoring angle negated, so c1_z is -phi.
  reg phase_fold;
  wire fold = step == VECTOR_IN - 1 ? data0_i[21] : phase_fold;

  // C1 feed, folded and conjugated on the way in
  reg [21:0] c1_feed_x;
  reg [21:0] c1_feed_y;
  reg [23:0] vector_z;
  reg signed [20:0] diff;
  reg signed [20:0] sum;
  reg [21:0] diff_abs;
  wire diff_neg = diff[20];

  always @(posedge clk) begin
    c1_feed_x <= fold ? -data0_i : data0_i;
    c1_feed_y <= (step != VECTOR_IN - 1 && conj_v) ^ fold ? -data0_q : data0_q;
    vector_z <= {data0_i[21], 23'd0};

    if (step == PHASE_IN - 2)
      phase_fold <= c1_z[23] ^ c1_z[22];

    if (step == VECTOR_IN - 1) begin
      diff <= $signed(rd_data2[19:0]) - $signed(rd_data1[19:0]);
      sum <= $signed(rd_data2[19:0]) + $signed(rd_data1[19:0]);
    end
    diff_abs <= diff[20] ? -diff : diff;
  end

  // C2 and C3 feed, u from the register file and v1 from C1
  reg [21:0] u_real;
  reg [21:0] u_imag;

  always @(posedge clk) begin
    u_real <= data1_i;
    u_imag <= conj_pair[1] ? -data1_q : data1_q;
  end

  // Rotation angles go to the rotators two cycles before their first item. After the fold,
  // -phi lies within +-pi/2, and theta always does. Theta is handed over as z2 / 2 and its
  // rounding carry, so that the rounding shares C2's angle adder.
  wire [23:0] minus_phi = {c1_z[22], c1_z[22:0]};
  wire [23:0] z2_half = {c2_z[23], c2_z[23:1]};
  wire z2_round = c2_z[0] & c2_z[1];

  // rotator controls, decoded a cycle ahead
  reg vector_in;
  reg magnitude_in;
  reg phase_angle;
  reg rotate_angle;

  always @(posedge clk) begin
    if (!rst_n) begin
      vector_in <= 1'b0;
      magnitude_in <= 1'b0;
      phase_angle <= 1'b0;
      rotate_angle <= 1'b0;
    end else begin
      vector_in <= active && step == VECTOR_IN - 1;
      magnitude_in <= active && step == MAGNITUDE_IN - 1;
      phase_angle <= active && step == PHASE_IN - 3;
      rotate_angle <= active && step == ROTATE_IN - 3;
    end
  end

  // Rotators. C3 takes its turns from C2, and its items finish through C1's gain stage where
  // that is idle by then.
  wire [17:0] direction;
  wire [58:0] c3_share;
  wire [23:0] c3_x;
  wire [23:0] c3_y;

  // C1 returns -r when d < 0, so that +-2r goes on to C2 as a plain shift.
  nce_cordic #(
    .RING          (RING),
    .VECTORING     (1),
    .NEGATE_ANGLE  (1),
    .NEGATE        (2'b01),
    .GAIN          (1),
    .PARTNER       (SHARE)
  ) u_c1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enter         (vector_in || phase_enter),
    .vectoring     (vector_in),
    .start         (phase_angle),
    .negate_x      (vector_in && diff_neg),
    .negate_y      (1'b0),
    .x_in          (c1_feed_x),
    .y_in          (c1_feed_y),
    .z_in          (vector_in ? vector_z : minus_phi),
    .z_carry       (1'b0),
    .direction_in  (18'd0),
    .direction_out (),
    .share_in      (c3_share),
    .share_out     (),
    .x_out         (c1_x),
    .y_out         (c1_y),
    .z_out         (c1_z)
  );

  nce_cordic #(
    .RING          (RING),
    .VECTORING     (1),
    .NEGATE_ANGLE  (0),
    .NEGATE        (2'b00),
    .GAIN          (1),
    .PARTNER       (0)
  ) u_c2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enter         (magnitude_in || rotate_enter),
    .vectoring     (magnitude_in),
    .start         (rotate_angle),
    .negate_x      (1'b0),
    .negate_y      (1'b0),
    .x_in          (magnitude_in ? diff_abs : u_real),
    .y_in          (magnitude_in ? {c1_x[20:0], 1'b0} : c1_x[21:0]),
    .z_in          (magnitude_in ? 24'd0 : z2_half),
    .z_carry       (z2_round),
    .direction_in  (18'd0),
    .direction_out (direction),
    .share_in      (59'd0),
    .share_out     (),
    .x_out         (c2_x),
    .y_out         (c2_y),
    .z_out         (c2_z)
  );

  // C3 returns its parts already conjugated where they are stored so.
  nce_cordic #(
    .RING          (RING),
    .VECTORING     (0),
    .NEGATE_ANGLE  (0),
    .NEGATE        (2'b11),
    .GAIN          (!SHARE),
    .PARTNER       (0)
  ) u_c3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .enter         (rotate_enter),
    .vectoring     (1'b0),
    .start         (1'b0),
    .negate_x      (conj_pair_late[1]),
    .negate_y      (conj_pair_late[0]),
    .x_in          (u_imag),
    .y_in          (c1_y[21:0]),
    .z_in          (24'd0),
    .z_carry       (1'b0),
    .direction_in  (direction),
    .direction_out (),
    .share_in      (59'd0),
    .share_out     (c3_share),
    .x_out         (c3_x),
    .y_out         (c3_y),
    .z_out         ()
  );

  // 2x2 block
  wire signed [23:0] block_sum = diff_neg ? sum - $signed(c2_x) : sum + $signed(c2_x);
  wire signed [23:0] block_half = block_sum >>> 1;
  reg signed [23:0] half;

  always @(posedge clk) begin
    if (step == MAGNITUDE_OUT)
      half <= block_half + {23'd0, block_sum[0] & block_sum[1]};
  end

  wire signed [24:0] rest = sum - half;
  wire [20:0] half_clamp = clamp_field({half[23], half}, 1'b0);
  wire [20:0] rest_clamp = clamp_field(rest, 1'b0);
  wire diag_clamped = half_clamp[20] | rest_clamp[20];

  // updated pair, real parts from C2 and imaginary parts from C3
  wire [23:0] u_imag_rotated = SHARE ? c1_x : c3_x;
  wire [23:0] v_imag_rotated = SHARE ? c1_y : c3_y;
  wire w_is_v = w_info[14];
  wire [20:0] u_i_clamp = clamp_field({c2_x[23], c2_x}, w_is_v);
  wire [20:0] v_i_clamp = clamp_field({c2_y[23], c2_y}, w_is_v);
  wire [20:0] u_q_clamp = clamp_field({u_imag_rotated[23], u_imag_rotated}, w_is_v);
  wire [20:0] v_q_clamp = clamp_field({v_imag_rotated[23], v_imag_rotated}, w_is_v);
  wire pair_clamped = u_i_clamp[20] | v_i_clamp[20] | u_q_clamp[20] | v_q_clamp[20];

  // write ports
  wire block_write = active && step == MAGNITUDE_OUT + 1;
  wire zero_write = active && step == MAGNITUDE_OUT + 2;

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en0 <= 1'b0;
      wr_en1 <= 1'b0;
      clamped <= 1'b0;
    end else begin
      wr_en0 <= block_write || zero_write || write_back;
      wr_en1 <= block_write || write_back;
      clamped <= (block_write && diag_clamped) || (write_back && pair_clamped);
    end
  end

  always @(posedge clk) begin
    if (block_write) begin
      wr_addr0 <= qq_addr;
      wr_addr1 <= pp_addr;
      wr_data0 <= {20'd0, half_clamp[19:0]};
      wr_data1 <= {20'd0, rest_clamp[19:0]};
    end else if (zero_write) begin
      wr_addr0 <= pq_addr;
      wr_data0 <= 40'd0;
    end else begin
      wr_addr0 <= w_info[11:6];
      wr_addr1 <= w_info[5:0];
      wr_data0 <= {u_q_clamp[19:0], u_i_clamp[19:0]};
      wr_data1 <= {v_q_clamp[19:0], v_i_clamp[19:0]};
    end
  end

endmodule
