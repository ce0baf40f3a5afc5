// Beam selection and packing. Every table entry whose beam is in the current
// beat takes that half into its own sample register. At the end of an RE the
// B samples move to a drain buffer, which releases one sample per cycle into
// words of two samples, packed continuously across REs. An aborted RB cancels
// its own drain but never the last drain of the complete RB before it.
module nce_beam_select #(
  parameter B = 4
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire           beat_valid,
  input  wire [63:0]    beat_data,
  input  wire [9:0]     beat_index,
  input  wire           rb_complete,
  input  wire           rb_abort,
  input  wire [6*B-1:0] cfg_beam,
  input  wire [15:0]    cfg_threshold,
  input  wire [2:0]     cfg_cap,
  output reg            word_valid,
  output reg  [63:0]    word_data,
  output reg  [6:0]     word_offset,
  output reg            word_last,
  output reg  [15:0]    rb_threshold,
  output reg  [2:0]     rb_cap
);

  localparam [2:0] FINAL_PICK = B - 1;

  wire [32*B-1:0] fresh;
  reg  [32*B-1:0] drain;
  reg  [31:0]     low;
  reg             draining;
  reg  [2:0]      pick;
  reg             odd;
  reg             final_re;
  reg  [6:0]      offset;
  wire            drain_clk;
  wire            low_clk;

  wire re_end = beat_index[4:0] == 5'd31;
  wire first_re = beat_index[9:5] == 5'd0;
  wire move = beat_valid & re_end & !rb_abort;
  wire cancel = rb_abort & !(draining & final_re);
  wire final_pick = pick == FINAL_PICK;
  wire [31:0] current = drain[32*pick +: 32];

  // sample registers
  genvar b;
  generate
    for (b = 0; b < B; b = b + 1) begin : g_entry
      wire [4:0]  pair = cfg_beam[6*b+5:6*b+1];
      wire [31:0] half = cfg_beam[6*b] ? beat_data[63:32] : beat_data[31:0];
      wire        hit = beat_valid & (pair == beat_index[4:0]);
      wire        sample_clk;
      reg  [31:0] sample;

      nce_clkgate u_sample_gate (
        .clk         (clk),
        .enable      (hit),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
      );

      always @(posedge sample_clk) begin
        sample <= half;
      end

      assign fresh[32*b+31:32*b] = hit ? half : sample;
    end
  endgenerate

  // drain buffer
  nce_clkgate u_drain_gate (
    .clk         (clk),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (drain_clk)
  );

  always @(posedge drain_clk) begin
    drain <= fresh;
    rb_threshold <= cfg_threshold;
    rb_cap <= cfg_cap;
  end

  // packing
  always @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      pick <= 3'd0;
      odd <= 1'b0;
      final_re <= 1'b0;
      offset <= 7'd0;
      word_valid <= 1'b0;
      word_last <= 1'b0;
    end else begin
      word_valid <= draining & odd & !cancel;
      word_last <= draining & odd & final_re & final_pick & !cancel;
      if (cancel) begin
        draining <= 1'b0;
        odd <= 1'b0;
      end else if (move) begin
        draining <= 1'b1;
        pick <= 3'd0;
        final_re <= rb_complete;
        if (first_re)
          offset <= 7'd0;
      end else if (draining) begin
        pick <= pick + 3'd1;
        odd <= !odd;
        if (final_pick)
          draining <= 1'b0;
        if (odd)
          offset <= offset + 7'd1;
      end
    end
  end

  nce_clkgate u_low_gate (
    .clk         (clk),
    .enable      (draining & !odd),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  always @(posedge low_clk) begin
    low <= current;
  end

  always @(posedge clk) begin
    word_data <= {current, low};
    word_offset <= offset;
  end

endmodule
