// Dispatcher. Complete RBs leave in sequence order, each to the lowest-numbered
// tile that is idle and has not already been given an RB, as a header word
// and then the words of its input slot. Every word spends one of the tile's
// four credits, and the slot is freed as soon as its last word has been read.
// Words leave through a registered broadcast bus with one valid per tile.
module nce_dispatch #(
  parameter B = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire         rb_ready,
  input  wire [34:0]  head_desc,
  input  wire [8:0]   head_base,
  output wire         rb_free,
  output wire         rd_req,
  output wire [8:0]   rd_addr,
  input  wire         rd_grant,
  input  wire [63:0]  rd_data,
  input  wire [7:0]   tile_idle,
  input  wire [7:0]   tile_credit,
  input  wire [7:0]   tile_done,
  output reg  [7:0]   disp_valid,
  output reg  [63:0]  disp_data,
  output reg          disp_last,
  output wire [127:0] tile_seq,
  output wire [7:0]   tile_busy
);

  localparam [6:0] FINAL_WORD = 12 * B;

  reg         active;
  reg  [2:0]  target;
  reg  [6:0]  word;
  reg  [8:0]  pointer;
  wire [7:0]  busy;
  reg  [2:0]  pick;
  reg         stage_valid;
  reg         stage_header;
  reg         stage_last;
  reg  [2:0]  stage_target;
  reg  [34:0] header;
  wire [23:0] credits;
  wire        header_clk;

  wire [7:0] available = tile_idle & ~busy;
  wire start = !active & rb_ready & (available != 8'd0);
  wire [2:0] target_credit = credits[3*target +: 3];
  wire has_credit = target_credit != 3'd0;
  wire sending_header = word == 7'd0;
  wire final_word = word == FINAL_WORD;
  wire issue = active & has_credit & (sending_header | rd_grant);

  assign rd_req = active & has_credit & !sending_header;
  assign rd_addr = pointer;
  assign rb_free = issue & final_word;
  assign tile_busy = busy;

  // lowest available tile
  integer i;
  always @(*) begin
    pick = 3'd0;
    for (i = 7; i >= 0; i = i - 1) begin
      if (available[i])
        pick = i[2:0];
    end
  end

  // RB in progress
  always @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      target <= 3'd0;
      word <= 7'd0;
      pointer <= 9'd0;
    end else if (start) begin
      active <= 1'b1;
      target <= pick;
      word <= 7'd0;
      pointer <= head_base;
    end else if (issue) begin
      word <= word + 7'd1;
      if (!sending_header)
        pointer <= pointer + 9'd1;
      if (final_word)
        active <= 1'b0;
    end
  end

  nce_clkgate u_header_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    header <= head_desc;
  end

  // per-tile credits, ownership and sequence number
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tile
      reg  [2:0]  credit;
      reg         owned;
      reg  [15:0] seq;
      wire        seq_clk;
      wire        taken = start & (pick == t);

      always @(posedge clk) begin
        if (!rst_n) begin
          credit <= 3'd4;
          owned <= 1'b0;
        end else begin
          credit <= credit + {2'd0, tile_credit[t]} - {2'd0, issue & (target == t)};
          if (taken)
            owned <= 1'b1;
          else if (tile_done[t])
            owned <= 1'b0;
        end
      end

      nce_clkgate u_seq_gate (
        .clk         (clk),
        .enable      (taken),
        .test_enable (scan_en),
        .gated_clk   (seq_clk)
      );

      always @(posedge seq_clk) begin
        seq <= head_desc[15:0];
      end

      assign credits[3*t+2:3*t] = credit;
      assign busy[t] = owned;
      assign tile_seq[16*t+15:16*t] = seq;
    end
  endgenerate

  // read stage and bus register
  always @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
      disp_valid <= 8'd0;
      disp_last <= 1'b0;
    end else begin
      stage_valid <= issue;
      disp_valid <= stage_valid ? (8'd1 << stage_target) : 8'd0;
      disp_last <= stage_valid & stage_last;
    end
  end

  always @(posedge clk) begin
    stage_header <= sending_header;
    stage_last <= final_word;
    stage_target <= target;
    disp_data <= stage_header ? {29'd0, header} : rd_data;
  end

endmodule
