// Whitening matrix W[k][j] = z_k conj(V[j][k]) / 2^(17 + cmax - c_k), written over V.
// Elements are streamed in transposed pairs, (k, j) and then (j, k), so each of the
// two V entries of a pair is read before either result is written back. The
// products come from the complex multiplier with a = (z_k, 0), where z_k is the
// inverse root already scaled by sqrt(1.5).
module nce_whiten #(
  parameter B = 4
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             start,
  input  wire [17*B-1:0]  row_y,
  input  wire [4*B-1:0]   row_c,
  input  wire [B-1:0]     row_valid,
  input  wire [3:0]       cmax,
  output wire [5:0]       rd_addr,
  input  wire [39:0]      rd_data,
  output wire [20:0]      mul_a_i,
  output wire [20:0]      mul_a_q,
  output wire [15:0]      mul_b_i,
  output wire [15:0]      mul_b_q,
  input  wire [37:0]      mul_re,
  input  wire [37:0]      mul_im,
  output reg              wr_en,
  output reg  [5:0]       wr_addr,
  output reg  [39:0]      wr_data,
  output reg              done,
  output reg              saturated
);

  // element order
  reg        active;
  reg [2:0]  k;
  reg [2:0]  j;
  reg        second;

  wire [2:0] row = second ? j : k;
  wire [2:0] col = second ? k : j;
  wire       last = (k == B - 1);

  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      k <= 3'd0;
      j <= 3'd0;
      second <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      k <= 3'd0;
      j <= 3'd0;
      second <= 1'b0;
    end else if (active) begin
      if (j != k && !second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (last) begin
          active <= 1'b0;
        end
        if (j == B - 1) begin
          k <= k + 3'd1;
          j <= k + 3'd1;
        end else begin
          j <= j + 3'd1;
        end
      end
    end
  end

  // source V[col][row], destination (row, col)
  assign rd_addr = 6'd24 + col * B + row;

  wire [5:0] destination = 6'd24 + row * B + col;

  // element tags
  reg [5:1] valid_pipe;
  reg [5:1] last_pipe;
  reg [5:0] addr_pipe [1:5];
  reg [3:0] shift_pipe [1:5];
  reg [5:1] row_ok_pipe;
  reg [2:0] row_tag;

  always @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= 5'd0;
    end else begin
      valid_pipe <= {valid_pipe[4:1], active};
    end
  end

  always @(posedge clk) begin
    last_pipe <= {last_pipe[4:1], active && last};
    row_tag <= row;
    addr_pipe[1] <= destination;
    addr_pipe[2] <= addr_pipe[1];
    addr_pipe[3] <= addr_pipe[2];
    addr_pipe[4] <= addr_pipe[3];
    addr_pipe[5] <= addr_pipe[4];
    shift_pipe[1] <= cmax - row_c[4*row +: 4];
    shift_pipe[2] <= shift_pipe[1];
    shift_pipe[3] <= shift_pipe[2];
    shift_pipe[4] <= shift_pipe[3];
    shift_pipe[5] <= shift_pipe[4];
    row_ok_pipe <= {row_ok_pipe[4:1], row_valid[row]};
  end

  // operands (z, 0) and V
  assign mul_a_i = {4'd0, row_y[17*row_tag +: 17]};
  assign mul_a_q = 21'd0;
  assign mul_b_i = rd_data[15:0];
  assign mul_b_q = rd_data[35:20];

  // round and clamp
  // The value fits in 16 bits when sum[35:15+shift] all equal the sign bit.
  wire [4:0]  shift = 5'd17 + {1'b0, shift_pipe[5]};
  wire [34:0] bias;
  wire [35:0] high_bits;

  genvar n;
  generate
    for (n = 0; n < 35; n = n + 1) begin : bias_bits
      assign bias[n] = (shift > n + 1);
    end
    for (n = 0; n < 36; n = n + 1) begin : high_mask
      assign high_bits[n] = (n > shift + 14);
    end
  endgenerate

  wire               lsb_i = mul_re[shift];
  wire               lsb_q = mul_im[shift];
  wire signed [35:0] sum_i = $signed(mul_re[35:0]) + $signed({1'b0, bias}) + $signed({35'd0, lsb_i});
  wire signed [35:0] sum_q = $signed(mul_im[35:0]) + $signed({1'b0, bias}) + $signed({35'd0, lsb_q});
  wire signed [35:0] scaled_i = sum_i >>> shift;
  wire signed [35:0] scaled_q = sum_q >>> shift;
  wire               over_i = ((sum_i ^ {36{sum_i[35]}}) & high_bits) != 36'd0;
  wire               over_q = ((sum_q ^ {36{sum_q[35]}}) & high_bits) != 36'd0;
  wire [15:0]        value_i = over_i ? (sum_i[35] ? 16'h8000 : 16'h7fff) : scaled_i[15:0];
  wire [15:0]        value_q = over_q ? (sum_q[35] ? 16'h8000 : 16'h7fff) : scaled_q[15:0];
  wire               row_ok = row_ok_pipe[5];
  wire [15:0]        out_i = row_ok ? value_i : 16'd0;
  wire [15:0]        out_q = row_ok ? value_q : 16'd0;

  always @(posedge clk) begin
    wr_addr <= addr_pipe[5];
    wr_data <= {{4{out_q[15]}}, out_q, {4{out_i[15]}}, out_i};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      done <= 1'b0;
      saturated <= 1'b0;
    end else begin
      wr_en <= valid_pipe[5];
      done <= valid_pipe[5] && last_pipe[5];
      if (start) begin
        saturated <= 1'b0;
      end else if (valid_pipe[5] && row_ok && (over_i || over_q)) begin
        saturated <= 1'b1;
      end
    end
  end

endmodule
