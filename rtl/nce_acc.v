// Covariance accumulation of one RB. Dispatch words are split into samples that
// fill one RE buffer while the other RE buffer sends its NT pairs (p <= q) to the
// complex multiplier, one pair per cycle. The NT accumulators form a ring that
// advances with every product, so the head is always the entry the arriving
// product belongs to. Normalization later reads the ring through the same head.
module nce_acc #(
  parameter B = 4
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  input  wire               start,
  input  wire               word_valid,
  input  wire [63:0]        word,
  input  wire               word_last,
  output wire               word_pop,
  output wire [20:0]        mul_a_i,
  output wire [20:0]        mul_a_q,
  output wire [15:0]        mul_b_i,
  output wire [15:0]        mul_b_q,
  input  wire [37:0]        mul_re,
  input  wire [37:0]        mul_im,
  input  wire               rotate,
  output wire [37:0]        head_i,
  output wire [37:0]        head_q,
  output reg                done,
  output reg  [38:0]        trace
);

  localparam NT = B * (B + 1) / 2;
  localparam SAMPLES = 24 * B;
  localparam ACC = 38;

  reg            active;
  reg            half;
  reg  [7:0]     taken;
  reg  [2:0]     fill_count;
  reg            current_valid;
  reg  [2:0]     p;
  reg  [2:0]     q;
  reg  [4:0]     re_index;
  reg  [32*B-1:0] fill;
  reg  [32*B-1:0] current;

  wire last_pair = current_valid && p == B - 1;
  wire transfer = fill_count == B && (!current_valid || last_pair);
  wire take = active && word_valid && taken != SAMPLES && (fill_count != B || transfer);
  wire [31:0] sample = half ? word[63:32] : word[31:0];

  assign word_pop = take && half;

  // The checks start once a reset has been seen: until then the registers
  // hold whatever they powered up with. Only the checks read this register,
  // so synthesis removes it together with them.
  reg checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // last flag check
  always @(posedge clk) begin
    if (checking && word_pop)
      assert (word_last == (taken == SAMPLES - 1));
  end

  // samples and pair counters
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      half <= 1'b0;
      taken <= 8'd0;
      fill_count <= 3'd0;
      current_valid <= 1'b0;
      p <= 3'd0;
      q <= 3'd0;
      re_index <= 5'd0;
    end else if (start) begin
      active <= 1'b1;
      half <= 1'b0;
      taken <= 8'd0;
      fill_count <= 3'd0;
      current_valid <= 1'b0;
      p <= 3'd0;
      q <= 3'd0;
      re_index <= 5'd0;
    end else begin
      if (take) begin
        half <= ~half;
        taken <= taken + 8'd1;
      end

      if (transfer) begin
        fill_count <= {2'd0, take};
      end else if (take) begin
        fill_count <= fill_count + 3'd1;
      end

      if (last_pair) begin
        p <= 3'd0;
        q <= 3'd0;
        re_index <= re_index + 5'd1;
      end else if (current_valid && q == B - 1) begin
        p <= p + 3'd1;
        q <= p + 3'd1;
      end else if (current_valid) begin
        q <= q + 3'd1;
      end

      if (transfer) begin
        current_valid <= 1'b1;
      end else if (last_pair) begin
        current_valid <= 1'b0;
      end

      if (done) begin
        active <= 1'b0;
      end
    end
  end

  wire fill_clk;
  wire current_clk;

  nce_clkgate u_fill_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  nce_clkgate u_current_gate (
    .clk         (clk),
    .enable      (transfer),
    .test_enable (scan_en),
    .gated_clk   (current_clk)
  );

  always @(posedge fill_clk) begin
    fill <= {sample, fill[32*B-1:32]};
  end

  always @(posedge current_clk) begin
    current <= fill;
  end

  // multiplier operands x[p] and x[q]
  wire [31:0] sample_p = current[32*p +: 32];
  wire [31:0] sample_q = current[32*q +: 32];

  assign mul_a_i = {{5{sample_p[15]}}, sample_p[15:0]};
  assign mul_a_q = {{5{sample_p[31]}}, sample_p[31:16]};
  assign mul_b_i = sample_q[15:0];
  assign mul_b_q = sample_q[31:16];

  // pair tags
  reg [3:0] valid_pipe;
  reg [3:0] first_pipe;
  reg [3:0] diag_pipe;
  reg [3:0] last_pipe;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 4'd0;
    end else begin
      valid_pipe <= {valid_pipe[2:0], current_valid};
    end
  end

  always @(posedge clk) begin
    first_pipe <= {first_pipe[2:0], re_index == 5'd0};
    diag_pipe <= {diag_pipe[2:0], p == q};
    last_pipe <= {last_pipe[2:0], last_pair && re_index == 5'd23};
  end

  wire product_valid = valid_pipe[3];

  // accumulator ring
  reg  [2*ACC*NT-1:0] ring;
  wire                ring_clk;

  assign head_i = ring[ACC-1:0];
  assign head_q = ring[2*ACC-1:ACC];

  wire            restart = product_valid && first_pipe[3];
  wire [ACC-1:0]  base_i = restart ? {ACC{1'b0}} : head_i;
  wire [ACC-1:0]  base_q = restart ? {ACC{1'b0}} : head_q;
  wire [ACC-1:0]  add_i = product_valid ? mul_re : {ACC{1'b0}};
  wire [ACC-1:0]  add_q = product_valid ? mul_im : {ACC{1'b0}};
  wire [ACC-1:0]  next_i = base_i + add_i;
  wire [ACC-1:0]  next_q = base_q + add_q;

  nce_clkgate u_ring_gate (
    .clk         (clk),
    .enable      (product_valid || rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always @(posedge ring_clk) begin
    ring <= {next_q, next_i, ring[2*ACC*NT-1:2*ACC]};
  end

  // trace and end of accumulation
  always @(posedge clk) begin
    if (start) begin
      trace <= 39'd0;
    end else if (product_valid && diag_pipe[3]) begin
      trace <= trace + {7'd0, mul_re[31:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= product_valid && last_pipe[3];
    end
  end

endmodule
