// Residual stream slave. The framing counter runs on the port signals, so that
// s_axis_tready can come straight from a flop and still never fall inside an
// RB. Every RB that ends takes the next sequence number, and a discarded one
// also spends a credit of the discard queue in the east column. Beats of a
// drop phase are counted into RBs but not passed on, and the RB configuration
// is frozen by the first beat.
module nce_axis_in #(
  parameter B = 4
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire [63:0]    s_axis_tdata,
  input  wire           s_axis_tvalid,
  input  wire           s_axis_tlast,
  output wire           s_axis_tready,
  input  wire           live_enable,
  input  wire [15:0]    live_threshold,
  input  wire [2:0]     live_cap,
  input  wire [6*B-1:0] live_beam,
  input  wire           apply_pending,
  input  wire           apply_fire,
  input  wire           hold_enable,
  input  wire           slot_available,
  input  wire           discard_credit,
  output reg            beat_valid,
  output reg  [63:0]    beat_data,
  output reg  [9:0]     beat_index,
  output reg            rb_start,
  output reg            rb_complete,
  output reg            rb_abort,
  output reg            rb_discard,
  output reg            rb_error,
  output wire [15:0]    rb_seq,
  output wire           rb_open,
  output wire           discard_busy,
  output reg  [6*B-1:0] cfg_beam,
  output reg  [15:0]    cfg_threshold,
  output reg  [2:0]     cfg_cap
);

  localparam [9:0] FINAL_BEAT = 10'd767;
  localparam [2:0] QUEUE_DEPTH = 3'd4;

  reg        ready;
  reg        open;
  reg        dropping;
  reg [9:0]  count;
  reg [15:0] rb_number;
  reg [2:0]  credits;
  wire       cfg_clk;

  wire transfer = ready & s_axis_tvalid;
  wire final_beat = count == FINAL_BEAT;
  wire rb_end = transfer & (final_beat | s_axis_tlast);
  wire complete = rb_end & final_beat & s_axis_tlast & !dropping;
  wire discard = rb_end & !complete;
  wire accepted = transfer & !dropping;

  // The port beat decides whether an RB stays open after this edge.
  wire open_next = transfer ? !(final_beat | s_axis_tlast) : open;

  // Each RB may end discarded, so the next one starts only with a credit in
  // hand. The credit of an RB ending in this cycle is already taken here.
  wire [2:0] credits_next = credits - {2'd0, discard} + {2'd0, discard_credit};

  // An apply holds tready low for the one cycle in which it fires.
  wire enable_next = apply_fire ? hold_enable : live_enable;
  wire waiting_apply = apply_pending & !apply_fire;
  wire take_next = enable_next & slot_available & (credits_next != 3'd0) & !waiting_apply;

  assign s_axis_tready = ready;
  assign rb_open = open;
  assign rb_seq = rb_number;
  assign discard_busy = credits != QUEUE_DEPTH;

  // port flops
  always @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_index <= count;
  end

  // framing
  always @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b0;
      open <= 1'b0;
      dropping <= 1'b0;
      count <= 10'd0;
      beat_valid <= 1'b0;
      rb_start <= 1'b0;
      rb_complete <= 1'b0;
      rb_abort <= 1'b0;
      rb_discard <= 1'b0;
      rb_error <= 1'b0;
    end else begin
      ready <= open_next | take_next;
      open <= open_next;
      beat_valid <= accepted;
      rb_start <= accepted & (count == 10'd0);
      rb_complete <= complete;
      rb_abort <= accepted & rb_end & !complete;
      rb_discard <= discard;
      rb_error <= rb_end & (final_beat ^ s_axis_tlast);
      if (rb_end) begin
        count <= 10'd0;
        dropping <= !s_axis_tlast;
      end else if (transfer) begin
        count <= count + 10'd1;
      end
    end
  end

  // The number moves on with the registered end flags, so rb_seq is the
  // number of the RB that rb_complete or rb_discard reports.
  always @(posedge clk) begin
    if (!rst_n) begin
      rb_number <= 16'd0;
      credits <= QUEUE_DEPTH;
    end else begin
      credits <= credits_next;
      if (rb_complete | rb_discard)
        rb_number <= rb_number + 16'd1;
    end
  end

  always @(posedge clk) begin
    if (rst_n & discard)
      assert (credits != 3'd0);
  end

  // RB configuration
  nce_clkgate u_cfg_gate (
    .clk         (clk),
    .enable      (!open),
    .test_enable (scan_en),
    .gated_clk   (cfg_clk)
  );

  always @(posedge cfg_clk) begin
    cfg_beam <= live_beam;
    cfg_threshold <= live_threshold;
    cfg_cap <= live_cap;
  end

endmodule
