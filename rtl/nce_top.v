// Top level of the noise-covariance estimator. Residual beats are framed,
// reduced to the B table beams and stored per RB in the input ring. Complete
// RBs are dispatched in order to eight tiles over a registered spine, and the
// records come back through the output ring and leave in sequence order. A
// discarded RB sends only its sequence number east, where a placeholder
// record takes its place in the ring.
module nce_top #(
  parameter B = 4
) (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         pclk,
  input  wire         presetn,
  input  wire [63:0]  s_axis_tdata,
  input  wire         s_axis_tvalid,
  input  wire         s_axis_tlast,
  output wire         s_axis_tready,
  output wire [63:0]  m_axis_tdata,
  output wire         m_axis_tvalid,
  output wire         m_axis_tlast,
  input  wire         m_axis_tready,
  input  wire [511:0] chest_in,
  output wire [511:0] chest_out,
  input  wire [11:0]  apb_paddr,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [31:0]  apb_pwdata,
  output wire [31:0]  apb_prdata,
  output wire         apb_pready,
  output wire         apb_pslverr,
  input  wire         scan_en,
  input  wire         test_mode,
  input  wire [16:0]  scan_in,
  output wire [16:0]  scan_out
);

  // resets
  wire core_rst_n;
  wire apb_rst_n;
  wire core_in_reset;
  reg  reset_tree;
  wire [7:0] tile_rst_n;

  // The core reset is held for 32 cycles instead of the minimum 16, which
  // lets the pclk domain see it on at least two edges and cancel its requests.
  nce_reset_sync #(
    .HOLD (32)
  ) u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .rst_out_n (core_rst_n)
  );

  nce_reset_sync #(
    .HOLD (16)
  ) u_apb_reset (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .rst_out_n (apb_rst_n)
  );

  // tile reset tree
  always @(posedge clk) begin
    reset_tree <= core_rst_n;
  end

  // The first tree stage is also the flop that the pclk domain samples.
  nce_sync u_core_state_sync (
    .clk (pclk),
    .d   (!reset_tree),
    .q   (core_in_reset)
  );

  // Each tile gets its own last stage, which can be placed next to it. The
  // keep attribute stops synthesis from merging the eight flops into one.
  genvar r;
  generate
    for (r = 0; r < 8; r = r + 1) begin : g_tile_reset
      reg tile_reset_n;

      (* keep = "true" *)
      always @(posedge clk) begin
        tile_reset_n <= reset_tree;
      end

      assign tile_rst_n[r] = tile_reset_n;
    end
  endgenerate

  // channel-estimate bus
  wire [511:0] chest_mid;

  nce_chest_pipe #(
    .WIDTH (512)
  ) u_chest_a (
    .clk (clk),
    .d   (chest_in),
    .q   (chest_mid)
  );

  nce_chest_pipe #(
    .WIDTH (512)
  ) u_chest_b (
    .clk (clk),
    .d   (chest_mid),
    .q   (chest_out)
  );

  // APB side and crossings
  wire           apply_start;
  wire           apply_busy;
  wire           apply_done;
  wire           apply_pending;
  wire           apply_fire;
  wire           hold_enable;
  wire [15:0]    hold_threshold;
  wire [2:0]     hold_cap;
  wire [6*B-1:0] hold_beam;
  wire           hold_clear;
  wire           access_start;
  wire           access_done;
  wire           access_fire;
  wire [2:0]     access_select;
  wire           access_write;
  wire [31:0]    access_wdata;
  wire [31:0]    access_rdata;

  nce_apb_regs #(
    .B (B)
  ) u_apb (
    .pclk           (pclk),
    .rst_n          (apb_rst_n),
    .scan_en        (scan_en),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_in_reset  (core_in_reset),
    .apply_start    (apply_start),
    .apply_busy     (apply_busy),
    .apply_done     (apply_done),
    .hold_enable    (hold_enable),
    .hold_threshold (hold_threshold),
    .hold_cap       (hold_cap),
    .hold_beam      (hold_beam),
    .hold_clear     (hold_clear),
    .access_start   (access_start),
    .access_done    (access_done),
    .access_select  (access_select),
    .access_write   (access_write),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata)
  );

  nce_cdc_handshake u_apply_cdc (
    .src_clk     (pclk),
    .src_rst_n   (apb_rst_n),
    .src_start   (apply_start),
    .src_cancel  (core_in_reset),
    .src_busy    (apply_busy),
    .src_done    (apply_done),
    .dst_clk     (clk),
    .dst_rst_n   (core_rst_n),
    .dst_ready   (!s_axis_tready),
    .dst_pending (apply_pending),
    .dst_fire    (apply_fire)
  );

  nce_cdc_handshake u_access_cdc (
    .src_clk     (pclk),
    .src_rst_n   (apb_rst_n),
    .src_start   (access_start),
    .src_cancel  (core_in_reset),
    .src_busy    (),
    .src_done    (access_done),
    .dst_clk     (clk),
    .dst_rst_n   (core_rst_n),
    .dst_ready   (1'b1),
    .dst_pending (),
    .dst_fire    (access_fire)
  );

  // core registers
  wire           live_enable;
  wire [15:0]    live_threshold;
  wire [2:0]     live_cap;
  wire [6*B-1:0] live_beam;
  wire           event_accepted;
  wire           event_frame_error;
  wire           event_output;
  wire           event_capped;
  wire           event_degenerate;
  wire           event_saturated;
  wire [7:0]     tiles_busy;
  wire [4:0]     in_slots;
  wire [4:0]     out_records;
  wire           rb_open;
  wire           discard_busy;
  wire           collect_busy;
  wire           output_active;
  wire           idle;

  assign idle = !rb_open & !discard_busy & (in_slots == 5'd0) & (tiles_busy == 8'd0) & !collect_busy & (out_records == 5'd0) & !output_active;

  nce_core_regs #(
    .B (B)
  ) u_core_regs (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .apply_fire        (apply_fire),
    .hold_enable       (hold_enable),
    .hold_threshold    (hold_threshold),
    .hold_cap          (hold_cap),
    .hold_beam         (hold_beam),
    .hold_clear        (hold_clear),
    .access_fire       (access_fire),
    .access_select     (access_select),
    .access_write      (access_write),
    .access_wdata      (access_wdata),
    .access_rdata      (access_rdata),
    .event_accepted    (event_accepted),
    .event_output      (event_output),
    .event_frame_error (event_frame_error),
    .event_capped      (event_capped),
    .event_degenerate  (event_degenerate),
    .event_saturated   (event_saturated),
    .idle              (idle),
    .tiles_busy        (tiles_busy),
    .in_slots          (in_slots),
    .out_records       (out_records),
    .live_enable       (live_enable),
    .live_threshold    (live_threshold),
    .live_cap          (live_cap),
    .live_beam         (live_beam)
  );

  // residual input
  wire           slot_available;
  wire           beat_valid;
  wire [63:0]    beat_data;
  wire [9:0]     beat_index;
  wire           rb_start;
  wire           rb_complete;
  wire           rb_abort;
  wire           rb_discard;
  wire           rb_error;
  wire [15:0]    rb_seq;
  reg            spine_discard_credit;
  wire [6*B-1:0] cfg_beam;
  wire [15:0]    cfg_threshold;
  wire [2:0]     cfg_cap;

  assign event_accepted = rb_complete;
  assign event_frame_error = rb_error;

  nce_axis_in #(
    .B (B)
  ) u_axis_in (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .live_enable    (live_enable),
    .live_threshold (live_threshold),
    .live_cap       (live_cap),
    .live_beam      (live_beam),
    .apply_pending  (apply_pending),
    .apply_fire     (apply_fire),
    .hold_enable    (hold_enable),
    .slot_available (slot_available),
    .discard_credit (spine_discard_credit),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_index     (beat_index),
    .rb_start       (rb_start),
    .rb_complete    (rb_complete),
    .rb_abort       (rb_abort),
    .rb_discard     (rb_discard),
    .rb_error       (rb_error),
    .rb_seq         (rb_seq),
    .rb_open        (rb_open),
    .discard_busy   (discard_busy),
    .cfg_beam       (cfg_beam),
    .cfg_threshold  (cfg_threshold),
    .cfg_cap        (cfg_cap)
  );

  wire        word_valid;
  wire [63:0] word_data;
  wire [6:0]  word_offset;
  wire        word_last;
  wire [15:0] rb_threshold;
  wire [2:0]  rb_cap;

  nce_beam_select #(
    .B (B)
  ) u_beam_select (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_data     (beat_data),
    .beat_index    (beat_index),
    .rb_complete   (rb_complete),
    .rb_abort      (rb_abort),
    .cfg_beam      (cfg_beam),
    .cfg_threshold (cfg_threshold),
    .cfg_cap       (cfg_cap),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .word_offset   (word_offset),
    .word_last     (word_last),
    .rb_threshold  (rb_threshold),
    .rb_cap        (rb_cap)
  );

  wire        rb_ready;
  wire [34:0] head_desc;
  wire [8:0]  head_base;
  wire        rb_free;
  wire        in_rd_req;
  wire [8:0]  in_rd_addr;
  wire        in_rd_grant;
  wire [63:0] in_rd_data;

  nce_in_buffer #(
    .B (B)
  ) u_in_buffer (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .rb_start       (rb_start),
    .rb_abort       (rb_abort),
    .rb_complete    (rb_complete),
    .rb_seq         (rb_seq),
    .word_valid     (word_valid),
    .word_data      (word_data),
    .word_offset    (word_offset),
    .word_last      (word_last),
    .rb_threshold   (rb_threshold),
    .rb_cap         (rb_cap),
    .slot_available (slot_available),
    .slots_in_use   (in_slots),
    .rb_ready       (rb_ready),
    .head_desc      (head_desc),
    .head_base      (head_base),
    .rd_req         (in_rd_req),
    .rd_addr        (in_rd_addr),
    .rd_grant       (in_rd_grant),
    .rd_data        (in_rd_data),
    .rb_free        (rb_free)
  );

  // dispatch and the spine
  wire [7:0]   disp_valid;
  wire [63:0]  disp_data;
  wire         disp_last;
  wire [127:0] tile_seq;
  wire [7:0]   tile_done;
  wire [7:0]   tile_busy;
  wire [7:0]   tile_credit;
  wire [7:0]   tile_res_req;
  wire [7:0]   tile_res_valid;
  wire [511:0] tile_res_data;
  wire [7:0]   tile_res_last;
  wire [7:0]   tile_idle;
  wire [7:0]   res_grant;
  reg  [7:0]   spine_disp_valid;
  reg  [63:0]  spine_disp_data;
  reg          spine_disp_last;
  reg  [7:0]   spine_credit;
  reg  [7:0]   spine_res_req;
  reg          spine_res_valid;
  reg  [63:0]  spine_res_data;
  reg          spine_res_last;
  reg  [7:0]   spine_idle;
  reg          spine_discard_valid;
  reg  [15:0]  spine_discard_seq;
  wire         discard_credit;

  assign tiles_busy = tile_busy | ~spine_idle;

  nce_dispatch #(
    .B (B)
  ) u_dispatch (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .rb_ready    (rb_ready),
    .head_desc   (head_desc),
    .head_base   (head_base),
    .rb_free     (rb_free),
    .rd_req      (in_rd_req),
    .rd_addr     (in_rd_addr),
    .rd_grant    (in_rd_grant),
    .rd_data     (in_rd_data),
    .tile_idle   (spine_idle),
    .tile_credit (spine_credit),
    .tile_done   (tile_done),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .tile_seq    (tile_seq),
    .tile_busy   (tile_busy)
  );

  // The tiles drive res_data to 0 while res_valid is 0, which lets the top OR
  // the eight buses.
  wire        any_res_valid = |tile_res_valid;
  wire        any_res_last = |tile_res_last;
  wire [63:0] any_res_data = tile_res_data[63:0] | tile_res_data[127:64] | tile_res_data[191:128] | tile_res_data[255:192]
                           | tile_res_data[319:256] | tile_res_data[383:320] | tile_res_data[447:384] | tile_res_data[511:448];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      spine_disp_valid <= 8'd0;
      spine_disp_last <= 1'b0;
      spine_credit <= 8'd0;
      spine_res_req <= 8'd0;
      spine_res_valid <= 1'b0;
      spine_res_last <= 1'b0;
      spine_idle <= 8'd0;
      spine_discard_valid <= 1'b0;
      spine_discard_credit <= 1'b0;
    end else begin
      spine_disp_valid <= disp_valid;
      spine_disp_last <= disp_last;
      spine_credit <= tile_credit;
      spine_res_req <= tile_res_req;
      spine_res_valid <= any_res_valid;
      spine_res_last <= any_res_last;
      spine_idle <= tile_idle;
      spine_discard_valid <= rb_discard;
      spine_discard_credit <= discard_credit;
    end
  end

  always @(posedge clk) begin
    spine_disp_data <= disp_data;
    spine_res_data <= any_res_data;
    spine_discard_seq <= rb_seq;
  end

  // tiles, each carrying two scan chains of the top
  // The tile is hardened at its own default B, so it takes no parameter and
  // B here must keep the same value.
  wire [31:0] tile_scan_out;

  nce_tile u_tile0 (
    .clk         (clk),
    .rst_n       (tile_rst_n[0]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[2], scan_in[1], tile_scan_out[0], scan_in[0]}),
    .scan_out    (tile_scan_out[3:0]),
    .disp_valid  (spine_disp_valid[0]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[0]),
    .res_req     (tile_res_req[0]),
    .res_grant   (res_grant[0]),
    .res_valid   (tile_res_valid[0]),
    .res_data    (tile_res_data[63:0]),
    .res_last    (tile_res_last[0]),
    .st_idle     (tile_idle[0])
  );

  nce_tile u_tile1 (
    .clk         (clk),
    .rst_n       (tile_rst_n[1]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[6], scan_in[3], tile_scan_out[4], scan_in[2]}),
    .scan_out    (tile_scan_out[7:4]),
    .disp_valid  (spine_disp_valid[1]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[1]),
    .res_req     (tile_res_req[1]),
    .res_grant   (res_grant[1]),
    .res_valid   (tile_res_valid[1]),
    .res_data    (tile_res_data[127:64]),
    .res_last    (tile_res_last[1]),
    .st_idle     (tile_idle[1])
  );

  nce_tile u_tile2 (
    .clk         (clk),
    .rst_n       (tile_rst_n[2]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[10], scan_in[5], tile_scan_out[8], scan_in[4]}),
    .scan_out    (tile_scan_out[11:8]),
    .disp_valid  (spine_disp_valid[2]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[2]),
    .res_req     (tile_res_req[2]),
    .res_grant   (res_grant[2]),
    .res_valid   (tile_res_valid[2]),
    .res_data    (tile_res_data[191:128]),
    .res_last    (tile_res_last[2]),
    .st_idle     (tile_idle[2])
  );

  nce_tile u_tile3 (
    .clk         (clk),
    .rst_n       (tile_rst_n[3]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[14], scan_in[7], tile_scan_out[12], scan_in[6]}),
    .scan_out    (tile_scan_out[15:12]),
    .disp_valid  (spine_disp_valid[3]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[3]),
    .res_req     (tile_res_req[3]),
    .res_grant   (res_grant[3]),
    .res_valid   (tile_res_valid[3]),
    .res_data    (tile_res_data[255:192]),
    .res_last    (tile_res_last[3]),
    .st_idle     (tile_idle[3])
  );

  nce_tile u_tile4 (
    .clk         (clk),
    .rst_n       (tile_rst_n[4]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[18], scan_in[9], tile_scan_out[16], scan_in[8]}),
    .scan_out    (tile_scan_out[19:16]),
    .disp_valid  (spine_disp_valid[4]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[4]),
    .res_req     (tile_res_req[4]),
    .res_grant   (res_grant[4]),
    .res_valid   (tile_res_valid[4]),
    .res_data    (tile_res_data[319:256]),
    .res_last    (tile_res_last[4]),
    .st_idle     (tile_idle[4])
  );

  nce_tile u_tile5 (
    .clk         (clk),
    .rst_n       (tile_rst_n[5]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[22], scan_in[11], tile_scan_out[20], scan_in[10]}),
    .scan_out    (tile_scan_out[23:20]),
    .disp_valid  (spine_disp_valid[5]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[5]),
    .res_req     (tile_res_req[5]),
    .res_grant   (res_grant[5]),
    .res_valid   (tile_res_valid[5]),
    .res_data    (tile_res_data[383:320]),
    .res_last    (tile_res_last[5]),
    .st_idle     (tile_idle[5])
  );

  nce_tile u_tile6 (
    .clk         (clk),
    .rst_n       (tile_rst_n[6]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[26], scan_in[13], tile_scan_out[24], scan_in[12]}),
    .scan_out    (tile_scan_out[27:24]),
    .disp_valid  (spine_disp_valid[6]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[6]),
    .res_req     (tile_res_req[6]),
    .res_grant   (res_grant[6]),
    .res_valid   (tile_res_valid[6]),
    .res_data    (tile_res_data[447:384]),
    .res_last    (tile_res_last[6]),
    .st_idle     (tile_idle[6])
  );

  nce_tile u_tile7 (
    .clk         (clk),
    .rst_n       (tile_rst_n[7]),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     ({tile_scan_out[30], scan_in[15], tile_scan_out[28], scan_in[14]}),
    .scan_out    (tile_scan_out[31:28]),
    .disp_valid  (spine_disp_valid[7]),
    .disp_data   (spine_disp_data),
    .disp_last   (spine_disp_last),
    .disp_credit (tile_credit[7]),
    .res_req     (tile_res_req[7]),
    .res_grant   (res_grant[7]),
    .res_valid   (tile_res_valid[7]),
    .res_data    (tile_res_data[511:448]),
    .res_last    (tile_res_last[7]),
    .st_idle     (tile_idle[7])
  );

  genvar c;
  generate
    for (c = 0; c < 16; c = c + 1) begin : g_scan
      assign scan_out[c] = tile_scan_out[2*c+1];
    end
  endgenerate

  assign scan_out[16] = 1'b0;

  // collection and output
  wire [15:0] next_seq;
  wire        out_wr_valid;
  wire [8:0]  out_wr_addr;
  wire [63:0] out_wr_data;
  wire        record_done;
  wire [3:0]  record_slot;
  wire        mark_valid;
  wire [3:0]  mark_slot;
  wire        out_rd_req;
  wire [8:0]  out_rd_addr;
  wire        out_rd_grant;
  wire [63:0] out_rd_data;

  nce_collect u_collect (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .res_req          (spine_res_req),
    .res_valid        (spine_res_valid),
    .res_data         (spine_res_data),
    .res_last         (spine_res_last),
    .res_grant        (res_grant),
    .tile_seq         (tile_seq),
    .next_seq         (next_seq),
    .discard_valid    (spine_discard_valid),
    .discard_seq      (spine_discard_seq),
    .discard_credit   (discard_credit),
    .mark_valid       (mark_valid),
    .mark_slot        (mark_slot),
    .tile_done        (tile_done),
    .wr_valid         (out_wr_valid),
    .wr_addr          (out_wr_addr),
    .wr_data          (out_wr_data),
    .record_done      (record_done),
    .record_slot      (record_slot),
    .event_capped     (event_capped),
    .event_degenerate (event_degenerate),
    .event_saturated  (event_saturated),
    .busy             (collect_busy)
  );

  nce_out_buffer u_out_buffer (
    .clk      (clk),
    .wr_valid (out_wr_valid),
    .wr_addr  (out_wr_addr),
    .wr_data  (out_wr_data),
    .rd_req   (out_rd_req),
    .rd_addr  (out_rd_addr),
    .rd_grant (out_rd_grant),
    .rd_data  (out_rd_data)
  );

  nce_axis_out #(
    .B (B)
  ) u_axis_out (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .record_done   (record_done),
    .record_slot   (record_slot),
    .mark_valid    (mark_valid),
    .mark_slot     (mark_slot),
    .next_seq      (next_seq),
    .rd_req        (out_rd_req),
    .rd_addr       (out_rd_addr),
    .rd_grant      (out_rd_grant),
    .rd_data       (out_rd_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .event_output  (event_output),
    .records       (out_records),
    .active        (output_active)
  );

endmodule
