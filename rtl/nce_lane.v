// One Jacobi rotation on the pair (p, q), run on a fixed schedule through a single CORDIC.
// The CORDIC first vectors a[p][q] into (r, phi) and (|d|, +-2r) into (m, 2 theta), and the
// 2x2 block is written as soon as m is known. Every update pair then passes three times, for
// the phase removal of v and for the rotation of the real and, PAIRS cycles later, the
// imaginary parts, and both of its entries are written back together. Ready comes one cycle
// before the last write, so the next rotation reads in the cycle of that write.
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
  localparam LATENCY = 20;

  // schedule in steps, step 0 being the cycle of the angle reads
  localparam VECTOR_IN = 2;
  localparam MAGNITUDE_IN = VECTOR_IN + LATENCY;
  localparam PHASE_IN = MAGNITUDE_IN + 1;
  localparam MAGNITUDE_OUT = MAGNITUDE_IN + LATENCY;
  localparam REAL_IN = PHASE_IN + LATENCY;
  localparam IMAG_IN = REAL_IN + PAIRS;
  localparam REAL_OUT = REAL_IN + LATENCY;
  localparam IMAG_OUT = IMAG_IN + LATENCY;
  localparam BLOCK_WRITE = MAGNITUDE_OUT + 2;
  localparam V_READ = PHASE_IN - 2;
  localparam U_READ = REAL_IN - 2;
  localparam LAST_WRITE = IMAG_OUT + PAIRS;

  // triangle address of (j, k), j <= k
  function [5:0] tri_addr;
    input [2:0] j;
    input [2:0] k;
    begin
      tri_addr = j * B - (j * (j - 1)) / 2 + (k - j);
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

  wire angle_read = active && step == 0;
  wire in_v_read = active && step >= V_READ && step < V_READ + PAIRS;
  wire in_u_read = active && step >= U_READ && step < U_READ + 2 * PAIRS;
  wire in_real_out = active && step >= REAL_OUT && step < REAL_OUT + PAIRS;
  wire in_write_back = active && step >= IMAG_OUT && step < IMAG_OUT + PAIRS;

  // pair descriptors, one cycle ahead of their use
  wire [6:0] u_index = step - (U_READ - 1);
  wire [6:0] u_pair = u_index < PAIRS ? u_index : u_index - PAIRS;
  wire [14:0] v_info_next = pair_info(row_p, row_q, step - (V_READ - 1));
  wire [14:0] u_info_next = pair_info(row_p, row_q, u_pair[5:0]);
  wire [14:0] w_info_next = pair_info(row_p, row_q, step - (IMAG_OUT - 1));

  reg [14:0] w_info;
  reg conj_v_early;
  reg conj_v;
  reg [1:0] conj_pair_early;
  reg [1:0] conj_pair;
  reg [1:0] conj_pair_late;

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

  // Reads that start an update, for the hazard assertion. The second read of u, for the
  // imaginary pass, repeats one of them and is left out.
  assign rd_update0 = angle_read || in_v_read;
  assign rd_update1 = angle_read || (in_u_read && step < U_READ + PAIRS);
  assign rd_update2 = angle_read;

  // CORDIC feed, folded and conjugated on the way in
  wire signed [21:0] data0_i = {{2{rd_data0[19]}}, rd_data0[19:0]};
  wire signed [21:0] data0_q = {{2{rd_data0[39]}}, rd_data0[39:20]};
  wire signed [21:0] data1_i = {{2{rd_data1[19]}}, rd_data1[19:0]};
  wire signed [21:0] data1_q = {{2{rd_data1[39]}}, rd_data1[39:20]};

  wire [23:0] x_out;
  wire [23:0] y_out;
  wire [23:0] z_out;

  // The fold of -phi is read off phi itself, because -phi only exists a cycle later.
  wire phi_low_zero = z_out[21:0] == 22'd0;
  wire phase_fold_now = phi_low_zero ? z_out[23] : z_out[23] ^ z_out[22];
  reg phase_fold;
  wire phase_fold_feed = step == MAGNITUDE_IN ? phase_fold_now : phase_fold;
  wire angle_fold = step == VECTOR_IN - 1 ? data0_i[21] : phase_fold_feed;

  reg [21:0] feed_x;
  reg [21:0] feed_y;
  reg angle_flip;
  reg signed [20:0] diff;
  reg signed [20:0] sum;
  reg [21:0] diff_abs;
  wire diff_neg = diff[20];

  always @(posedge clk) begin
    if (step == MAGNITUDE_IN - 1)
      feed_x <= diff_abs;
    else if (step >= REAL_IN - 1 && step < IMAG_IN - 1)
      feed_x <= data1_i;
    else if (step >= IMAG_IN - 1)
      feed_x <= conj_pair[1] ? -data1_q : data1_q;
    else
      feed_x <= angle_fold ? -data0_i : data0_i;
    feed_y <= (step != VECTOR_IN - 1 && conj_v) ^ angle_fold ? -data0_q : data0_q;
    angle_flip <= data0_i[21];

    if (step == MAGNITUDE_IN)
      phase_fold <= phase_fold_now;

    if (step == VECTOR_IN - 1) begin
      diff <= $signed(rd_data2[19:0]) - $signed(rd_data1[19:0]);
      sum <= $signed(rd_data2[19:0]) + $signed(rd_data1[19:0]);
    end
    diff_abs <= diff[20] ? -diff : diff;
  end

  // rotator
  reg [23:0] minus_phi;
  reg [23:0] theta;
  reg [22*PAIRS-1:0] imag_line;

  wire vectoring = step == VECTOR_IN || step == MAGNITUDE_IN;
  wire in_imag = step >= IMAG_IN && step < IMAG_IN + PAIRS;
  wire [21:0] cordic_y =
    step == MAGNITUDE_IN ? {x_out[20:0], 1'b0} :
    step >= IMAG_IN ? imag_line[22*PAIRS-1 -: 22] :
    step >= REAL_IN ? x_out[21:0] :
    feed_y;
  wire [23:0] cordic_z =
    step == VECTOR_IN ? {angle_flip, 23'd0} :
    step == MAGNITUDE_IN ? 24'd0 :
    step >= REAL_IN ? theta :
    minus_phi;

  // The angle pass returns -r when d < 0, so that 2r moves on to the magnitude pass as a
  // plain shift. The imaginary pass returns its parts already conjugated where stored so.
  nce_cordic u_cordic (
    .clk       (clk),
    .vectoring (vectoring),
    .negate_x  ((step == VECTOR_IN && diff_neg) || (in_imag && conj_pair_late[1])),
    .negate_y  (in_imag && conj_pair_late[0]),
    .x_in      (feed_x),
    .y_in      (cordic_y),
    .z_in      (cordic_z),
    .x_out     (x_out),
    .y_out     (y_out),
    .z_out     (z_out)
  );

  // angles
  wire signed [23:0] z2_half = $signed(z_out) >>> 1;

  wire [23:0] phi_negated = -z_out;

  always @(posedge clk) begin
    if (step == MAGNITUDE_IN)
      minus_phi <= {phi_negated[22], phi_negated[22:0]};
    if (step == MAGNITUDE_OUT)
      theta <= z2_half + {23'd0, z_out[0] & z_out[1]};
  end

  // v1.Q waits for the imaginary pass
  always @(posedge clk) begin
    imag_line <= {imag_line[22*PAIRS-23:0], y_out[21:0]};
  end

  // 2x2 block
  wire signed [23:0] block_sum = diff_neg ? sum - $signed(x_out) : sum + $signed(x_out);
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

  // real parts wait for the imaginary pass
  wire [6:0] real_index = step - REAL_OUT;
  wire real_is_v = real_index >= B - 2;
  wire [20:0] u_i_clamp = clamp_field({x_out[23], x_out}, real_is_v);
  wire [20:0] v_i_clamp = clamp_field({y_out[23], y_out}, real_is_v);
  reg [41*PAIRS-1:0] real_line;

  always @(posedge clk) begin
    real_line <= {real_line[41*PAIRS-42:0], in_real_out && (u_i_clamp[20] || v_i_clamp[20]), v_i_clamp[19:0], u_i_clamp[19:0]};
  end

  wire [40:0] real_parts = real_line[41*PAIRS-1 -: 41];

  // imaginary parts
  wire w_is_v = w_info[14];
  wire [20:0] u_q_clamp = clamp_field({x_out[23], x_out}, w_is_v);
  wire [20:0] v_q_clamp = clamp_field({y_out[23], y_out}, w_is_v);
  wire pair_clamped = real_parts[40] | u_q_clamp[20] | v_q_clamp[20];

  // write ports
  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en0 <= 1'b0;
      wr_en1 <= 1'b0;
      clamped <= 1'b0;
    end else begin
      wr_en0 <= (active && (step == BLOCK_WRITE - 1 || step == BLOCK_WRITE)) || in_write_back;
      wr_en1 <= (active && step == BLOCK_WRITE - 1) || in_write_back;
      clamped <= (active && step == BLOCK_WRITE - 1 && diag_clamped) || (in_write_back && pair_clamped);
    end
  end

  always @(posedge clk) begin
    if (step == BLOCK_WRITE - 1) begin
      wr_addr0 <= qq_addr;
      wr_addr1 <= pp_addr;
      wr_data0 <= {20'd0, half_clamp[19:0]};
      wr_data1 <= {20'd0, rest_clamp[19:0]};
    end else if (step == BLOCK_WRITE) begin
      wr_addr0 <= pq_addr;
      wr_data0 <= 40'd0;
    end else begin
      wr_addr0 <= w_info[11:6];
      wr_addr1 <= w_info[5:0];
      wr_data0 <= {u_q_clamp[19:0], real_parts[19:0]};
      wr_data1 <= {v_q_clamp[19:0], real_parts[39:20]};
    end
  end

endmodule
