// Block normalization of the accumulators into the register file. At start the
// even shift k = e + 18 is taken from the bit length of the trace. The ring is
// then rotated once, one entry every two cycles, and the I and Q parts pass in
// turn through one rounding path that gives sat20(rhe(R / 2^e)), or R * 2^-e when
// e <= 0. V is set to the identity separately, while accumulation runs.
module nce_norm #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [38:0] trace,
  input  wire        init_v,
  input  wire [37:0] head_i,
  input  wire [37:0] head_q,
  output wire        rotate,
  output reg         wr_en0,
  output reg  [5:0]  wr_addr0,
  output reg  [39:0] wr_data0,
  output reg         wr_en1,
  output reg  [5:0]  wr_addr1,
  output reg  [39:0] wr_data1,
  output reg         done,
  output reg         degenerate,
  output wire [5:0]  exponent,
  output reg  [20:0] trace_norm,
  output reg         saturated
);

  localparam NT = B * (B + 1) / 2;
  localparam VSIZE = B * B;

  // shift from the trace length
  wire [39:0] padded = {1'b0, trace};
  wire [19:0] pair_set;
  wire [19:0] top_pair;
  reg  [5:0]  shift_next;
  integer     g;

  genvar n;
  generate
    for (n = 0; n < 20; n = n + 1) begin : pairs
      assign pair_set[n] = padded[2*n] | padded[2*n+1];
      assign top_pair[n] = pair_set[n] && ((pair_set >> (n + 1)) == 20'd0);
    end
  endgenerate

  always @* begin
    shift_next = 6'd0;
    for (g = 0; g < 20; g = g + 1) begin
      shift_next = shift_next | ({6{top_pair[g]}} & (2 * g + 2 * padded[2*g+1]));
    end
  end

  reg [5:0] shift;

  always @(posedge clk) begin
    if (start) begin
      shift <= shift_next;
    end
  end

  assign exponent = shift - 6'd18;

  // rotation, I then Q
  reg       running;
  reg       part;
  reg [4:0] index;
  reg [2:0] p;
  reg [2:0] q;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      degenerate <= 1'b0;
      part <= 1'b0;
      index <= 5'd0;
      p <= 3'd0;
      q <= 3'd0;
    end else if (start) begin
      running <= (trace != 39'd0);
      degenerate <= (trace == 39'd0);
      part <= 1'b0;
      index <= 5'd0;
      p <= 3'd0;
      q <= 3'd0;
    end else if (running) begin
      part <= ~part;
      if (part) begin
        index <= index + 5'd1;
        if (index == NT - 1) begin
          running <= 1'b0;
        end
        if (q == B - 1) begin
          p <= p + 3'd1;
          q <= p + 3'd1;
        end else begin
          q <= q + 3'd1;
        end
      end
    end
  end

  assign rotate = running && part;

  // rounding bias and quotient LSB
  wire [37:0] head = part ? head_q : head_i;
  wire [38:0] bias;
  wire [38:0] keep;
  wire        right = shift > 6'd18;

  generate
    for (n = 0; n < 39; n = n + 1) begin : masks
      assign bias[n] = (shift > n + 19);
      assign keep[n] = (shift >= n);
    end
  endgenerate

  wire [5:0] lsb_index = shift - 6'd18;
  wire       lsb = right & head[lsb_index];

  // add bias
  reg [38:0] sum;
  reg        valid_a;
  reg        part_a;
  reg        diag_a;
  reg        last_a;
  reg [4:0]  addr_a;

  always @(posedge clk) begin
    sum <= {head[37], head} + bias + {38'd0, lsb};
    part_a <= part;
    diag_a <= (p == q);
    last_a <= (index == NT - 1);
    addr_a <= index;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= running;
    end
  end

  // shift and clamp
  // The value fits in 20 bits when sum[38:k+1] all equal the sign bit.
  wire signed [56:0] scaled = $signed({sum, 18'd0}) >>> shift;
  wire               over = ((sum ^ {39{sum[38]}}) & ~keep) != 39'd0;
  wire [19:0]        value = over ? (sum[38] ? 20'h80000 : 20'h7ffff) : scaled[19:0];
  reg  [19:0]        held_i;
  reg                diag_b;
  reg                last_b;

  always @(posedge clk) begin
    if (!part_a) begin
      held_i <= value;
    end
    wr_data0 <= {value, held_i};
    wr_addr0 <= {1'b0, addr_a};
    diag_b <= diag_a;
    last_b <= last_a;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en0 <= 1'b0;
      saturated <= 1'b0;
    end else begin
      wr_en0 <= valid_a && part_a;
      if (start) begin
        saturated <= 1'b0;
      end else if (valid_a && over) begin
        saturated <= 1'b1;
      end
    end
  end

  // normalized trace and end
  always @(posedge clk) begin
    if (start) begin
      trace_norm <= 21'd0;
    end else if (wr_en0 && diag_b) begin
      trace_norm <= trace_norm + {1'd0, wr_data0[19:0]};
    end
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= (start && trace == 39'd0) || (wr_en0 && last_b);
    end
  end

  // identity V
  reg       v_running;
  reg [5:0] v_index;
  reg [2:0] v_row;
  reg [2:0] v_col;

  always @(posedge clk) begin
    if (!rst_n) begin
      v_running <= 1'b0;
      v_index <= 6'd0;
      v_row <= 3'd0;
      v_col <= 3'd0;
      wr_en1 <= 1'b0;
    end else begin
      wr_en1 <= v_running;
      if (init_v) begin
        v_running <= 1'b1;
        v_index <= 6'd0;
        v_row <= 3'd0;
        v_col <= 3'd0;
      end else if (v_running) begin
        v_index <= v_index + 6'd1;
        if (v_index == VSIZE - 1) begin
          v_running <= 1'b0;
        end
        if (v_col == B - 1) begin
          v_col <= 3'd0;
          v_row <= v_row + 3'd1;
        end else begin
          v_col <= v_col + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    wr_addr1 <= 6'd24 + v_index;
    wr_data1 <= (v_row == v_col) ? 40'd16384 : 40'd0;
  end

endmodule
