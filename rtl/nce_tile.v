// One NCE tile: dispatch FIFO, accumulation, normalization, shrinkage, sweeps,
// inverse root, whitening and the record port around one shared register file.
// Every data and handshake port is registered at the boundary, and nce_tile_ctrl
// hands the register file and the complex multiplier to one phase at a time.
module nce_tile #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [3:0]  scan_in,
  output wire [3:0]  scan_out,
  input  wire        disp_valid,
  input  wire [63:0] disp_data,
  input  wire        disp_last,
  output reg         disp_credit,
  output reg         res_req,
  input  wire        res_grant,
  output reg         res_valid,
  output reg  [63:0] res_data,
  output reg         res_last,
  output reg         st_idle
);

  localparam ACC     = 4'd1;
  localparam NORM    = 4'd2;
  localparam SHRINK  = 4'd3;
  localparam SWEEP   = 4'd4;
  localparam INVROOT = 4'd5;
  localparam WHITEN  = 4'd6;

  assign scan_out = 4'd0;

  // input boundary
  reg        disp_valid_q;
  reg [63:0] disp_data_q;
  reg        disp_last_q;
  reg        res_grant_q;

  always @(posedge clk) begin
    if (!rst_n) begin
      disp_valid_q <= 1'b0;
      disp_last_q <= 1'b0;
      res_grant_q <= 1'b0;
    end else begin
      disp_valid_q <= disp_valid;
      disp_last_q <= disp_last;
      res_grant_q <= res_grant;
    end
  end

  always @(posedge clk) begin
    disp_data_q <= disp_data;
  end

  // dispatch FIFO
  wire        fifo_valid;
  wire [64:0] fifo_head;
  wire        header_pop;
  wire        acc_pop;
  wire        fifo_pop = header_pop || acc_pop;

  nce_tile_fifo #(
    .WIDTH (65)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (disp_valid_q),
    .push_data ({disp_last_q, disp_data_q}),
    .pop       (fifo_pop),
    .valid     (fifo_valid),
    .head      (fifo_head)
  );

  // control
  wire [3:0]  state;
  wire        acc_start;
  wire        acc_done;
  wire        init_v;
  wire        norm_start;
  wire        norm_done;
  wire        norm_degenerate;
  wire [5:0]  norm_exponent;
  wire        norm_saturated;
  wire        shrink_start;
  wire        shrink_done;
  wire        shrink_saturated;
  wire [15:0] threshold;
  wire [2:0]  cap;
  wire        sweep_start;
  wire        sweep_done;
  wire [2:0]  sweep_sweeps;
  wire        sweep_converged;
  wire        sweep_saturated;
  wire        invroot_start;
  wire        invroot_done;
  wire [3:0]  invroot_cmax;
  wire        invroot_any_valid;
  wire        invroot_any_invalid;
  wire        whiten_start;
  wire        whiten_done;
  wire        whiten_saturated;
  wire [5:0]  record_rd_addr0;
  wire [5:0]  record_rd_addr1;
  wire        res_req_next;
  wire        res_valid_next;
  wire [63:0] res_data_next;
  wire        res_last_next;
  wire        st_idle_next;

  wire [39:0] rd_data0;
  wire [39:0] rd_data1;
  wire [39:0] rd_data2;

  nce_tile_ctrl #(
    .B (B)
  ) u_ctrl (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_en             (scan_en),
    .disp_valid          (disp_valid_q),
    .fifo_valid          (fifo_valid),
    .fifo_head           (fifo_head[63:0]),
    .header_pop          (header_pop),
    .state               (state),
    .acc_start           (acc_start),
    .acc_done            (acc_done),
    .init_v              (init_v),
    .norm_start          (norm_start),
    .norm_done           (norm_done),
    .norm_degenerate     (norm_degenerate),
    .norm_exponent       (norm_exponent),
    .norm_saturated      (norm_saturated),
    .shrink_start        (shrink_start),
    .shrink_done         (shrink_done),
    .shrink_saturated    (shrink_saturated),
    .threshold           (threshold),
    .cap                 (cap),
    .sweep_start         (sweep_start),
    .sweep_done          (sweep_done),
    .sweep_sweeps        (sweep_sweeps),
    .sweep_converged     (sweep_converged),
    .sweep_saturated     (sweep_saturated),
    .invroot_start       (invroot_start),
    .invroot_done        (invroot_done),
    .invroot_cmax        (invroot_cmax),
    .invroot_any_valid   (invroot_any_valid),
    .invroot_any_invalid (invroot_any_invalid),
    .whiten_start        (whiten_start),
    .whiten_done         (whiten_done),
    .whiten_saturated    (whiten_saturated),
    .rd_addr0            (record_rd_addr0),
    .rd_addr1            (record_rd_addr1),
    .rd_data0            (rd_data0),
    .rd_data1            (rd_data1),
    .res_grant           (res_grant_q),
    .res_req_next        (res_req_next),
    .res_valid_next      (res_valid_next),
    .res_data_next       (res_data_next),
    .res_last_next       (res_last_next),
    .st_idle_next        (st_idle_next)
  );

  // output boundary
  always @(posedge clk) begin
    if (!rst_n) begin
      disp_credit <= 1'b0;
      res_req <= 1'b0;
      res_valid <= 1'b0;
      res_last <= 1'b0;
      st_idle <= 1'b0;
    end else begin
      disp_credit <= fifo_pop;
      res_req <= res_req_next;
      res_valid <= res_valid_next;
      res_last <= res_last_next;
      st_idle <= st_idle_next;
    end
  end

  // res_data_next is zero whenever res_valid_next is low, so no reset is needed here
  always @(posedge clk) begin
    res_data <= res_data_next;
  end

  // shared complex multiplier
  wire [20:0] acc_a_i;
  wire [20:0] acc_a_q;
  wire [15:0] acc_b_i;
  wire [15:0] acc_b_q;
  wire [20:0] whiten_a_i;
  wire [20:0] whiten_a_q;
  wire [15:0] whiten_b_i;
  wire [15:0] whiten_b_q;
  wire [20:0] shrink_mul_a;
  wire [20:0] shrink_mul_b;
  wire [20:0] invroot_mul_a;
  wire [20:0] invroot_mul_b;
  wire [37:0] cmul_re;
  wire [37:0] cmul_im;
  reg  [20:0] cmul_a_i;
  reg  [20:0] cmul_a_q;
  reg  [15:0] cmul_b_i;
  reg  [15:0] cmul_b_q;

  // A real product x y is taken as (x, 0) times conj(y[14:0], -y[20:15]), which puts
  // x y[14:0] in re and x y[20:15] in im. The sum is registered once more.
  wire [20:0] real_x = (state == INVROOT) ? invroot_mul_a : shrink_mul_a;
  wire [20:0] real_y = (state == INVROOT) ? invroot_mul_b : shrink_mul_b;
  wire [15:0] real_y_high = -{{10{real_y[20]}}, real_y[20:15]};

  always @* begin
    case (state)
      SHRINK, INVROOT: begin
        cmul_a_i = real_x;
        cmul_a_q = 21'd0;
        cmul_b_i = {1'b0, real_y[14:0]};
        cmul_b_q = real_y_high;
      end
      WHITEN: begin
        cmul_a_i = whiten_a_i;
        cmul_a_q = whiten_a_q;
        cmul_b_i = whiten_b_i;
        cmul_b_q = whiten_b_q;
      end
      default: begin
        cmul_a_i = acc_a_i;
        cmul_a_q = acc_a_q;
        cmul_b_i = acc_b_i;
        cmul_b_q = acc_b_q;
      end
    endcase
  end

  nce_cmul #(
    .WIDTH_A (21),
    .WIDTH_B (16)
  ) u_cmul (
    .clk (clk),
    .a_i (cmul_a_i),
    .a_q (cmul_a_q),
    .b_i (cmul_b_i),
    .b_q (cmul_b_q),
    .re  (cmul_re),
    .im  (cmul_im)
  );

  reg [41:0] mul_product;

  always @(posedge clk) begin
    mul_product <= {{4{cmul_re[37]}}, cmul_re} + {cmul_im[26:0], 15'd0};
  end

  // accumulation
  wire        rotate;
  wire [37:0] head_i;
  wire [37:0] head_q;
  wire [38:0] trace;

  nce_acc #(
    .B (B)
  ) u_acc (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .start      (acc_start),
    .word_valid (fifo_valid && state == ACC),
    .word       (fifo_head[63:0]),
    .word_last  (fifo_head[64]),
    .word_pop   (acc_pop),
    .mul_a_i    (acc_a_i),
    .mul_a_q    (acc_a_q),
    .mul_b_i    (acc_b_i),
    .mul_b_q    (acc_b_q),
    .mul_re     (cmul_re),
    .mul_im     (cmul_im),
    .rotate     (rotate),
    .head_i     (head_i),
    .head_q     (head_q),
    .done       (acc_done),
    .trace      (trace)
  );

  // normalization
  wire        norm_wr_en0;
  wire [5:0]  norm_wr_addr0;
  wire [39:0] norm_wr_data0;
  wire        norm_wr_en1;
  wire [5:0]  norm_wr_addr1;
  wire [39:0] norm_wr_data1;
  wire [20:0] trace_norm;

  nce_norm #(
    .B (B)
  ) u_norm (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (norm_start),
    .trace      (trace),
    .init_v     (init_v),
    .head_i     (head_i),
    .head_q     (head_q),
    .rotate     (rotate),
    .wr_en0     (norm_wr_en0),
    .wr_addr0   (norm_wr_addr0),
    .wr_data0   (norm_wr_data0),
    .wr_en1     (norm_wr_en1),
    .wr_addr1   (norm_wr_addr1),
    .wr_data1   (norm_wr_data1),
    .done       (norm_done),
    .degenerate (norm_degenerate),
    .exponent   (norm_exponent),
    .trace_norm (trace_norm),
    .saturated  (norm_saturated)
  );

  // shrinkage
  wire [5:0]  shrink_rd_addr;
  wire        shrink_wr_en;
  wire [5:0]  shrink_wr_addr;
  wire [39:0] shrink_wr_data;
  wire        div_load_divisor;
  wire [50:0] div_denominator;
  wire        div_start;
  wire [50:0] div_numerator;
  wire [4:0]  div_steps;
  wire        div_done;
  wire [23:0] div_quotient;
  wire [19:0] tau_t;

  nce_shrink #(
    .B (B)
  ) u_shrink (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (shrink_start),
    .trace            (trace_norm),
    .threshold        (threshold),
    .rd_addr          (shrink_rd_addr),
    .rd_data          (rd_data0),
    .wr_en            (shrink_wr_en),
    .wr_addr          (shrink_wr_addr),
    .wr_data          (shrink_wr_data),
    .mul_a            (shrink_mul_a),
    .mul_b            (shrink_mul_b),
    .mul_product      (mul_product),
    .div_load_divisor (div_load_divisor),
    .div_denominator  (div_denominator),
    .div_start        (div_start),
    .div_numerator    (div_numerator),
    .div_steps        (div_steps),
    .div_done         (div_done),
    .div_quotient     (div_quotient),
    .done             (shrink_done),
    .tau_t            (tau_t),
    .saturated        (shrink_saturated)
  );

  nce_divider #(
    .WIDTH    (51),
    .QUOTIENT (24)
  ) u_divider (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .load_divisor (div_load_divisor),
    .denominator  (div_denominator),
    .start        (div_start),
    .numerator    (div_numerator),
    .steps        (div_steps),
    .done         (div_done),
    .quotient     (div_quotient)
  );

  // sweeps
  wire [5:0]  sweep_rd_addr0;
  wire [5:0]  sweep_rd_addr1;
  wire [5:0]  sweep_rd_addr2;
  wire        sweep_wr_en0;
  wire [5:0]  sweep_wr_addr0;
  wire [39:0] sweep_wr_data0;
  wire        sweep_wr_en1;
  wire [5:0]  sweep_wr_addr1;
  wire [39:0] sweep_wr_data1;

  nce_sweep_ctl #(
    .B (B)
  ) u_sweep (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (sweep_start),
    .tau_t     (tau_t),
    .cap       (cap),
    .done      (sweep_done),
    .sweeps    (sweep_sweeps),
    .converged (sweep_converged),
    .saturated (sweep_saturated),
    .rd_addr0  (sweep_rd_addr0),
    .rd_data0  (rd_data0),
    .rd_addr1  (sweep_rd_addr1),
    .rd_data1  (rd_data1),
    .rd_addr2  (sweep_rd_addr2),
    .rd_data2  (rd_data2),
    .wr_en0    (sweep_wr_en0),
    .wr_addr0  (sweep_wr_addr0),
    .wr_data0  (sweep_wr_data0),
    .wr_en1    (sweep_wr_en1),
    .wr_addr1  (sweep_wr_addr1),
    .wr_data1  (sweep_wr_data1)
  );

  // inverse root
  wire [5:0]     invroot_rd_addr;
  wire [17*B-1:0] row_y;
  wire [4*B-1:0]  row_c;
  wire [B-1:0]    row_valid;

  nce_invroot #(
    .B (B)
  ) u_invroot (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .start       (invroot_start),
    .rd_addr     (invroot_rd_addr),
    .rd_data     (rd_data0),
    .mul_a       (invroot_mul_a),
    .mul_b       (invroot_mul_b),
    .mul_product (mul_product),
    .done        (invroot_done),
    .row_y       (row_y),
    .row_c       (row_c),
    .row_valid   (row_valid),
    .cmax        (invroot_cmax),
    .any_valid   (invroot_any_valid),
    .any_invalid (invroot_any_invalid)
  );

  // whitening
  wire [5:0]  whiten_rd_addr;
  wire        whiten_wr_en;
  wire [5:0]  whiten_wr_addr;
  wire [39:0] whiten_wr_data;

  nce_whiten #(
    .B (B)
  ) u_whiten (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (whiten_start),
    .row_y     (row_y),
    .row_c     (row_c),
    .row_valid (row_valid),
    .cmax      (invroot_cmax),
    .rd_addr   (whiten_rd_addr),
    .rd_data   (rd_data0),
    .mul_a_i   (whiten_a_i),
    .mul_a_q   (whiten_a_q),
    .mul_b_i   (whiten_b_i),
    .mul_b_q   (whiten_b_q),
    .mul_re    (cmul_re),
    .mul_im    (cmul_im),
    .wr_en     (whiten_wr_en),
    .wr_addr   (whiten_wr_addr),
    .wr_data   (whiten_wr_data),
    .done      (whiten_done),
    .saturated (whiten_saturated)
  );

  // register file ports by phase
  reg  [5:0]  rd_addr0;
  reg  [5:0]  rd_addr1;
  reg         wr_en0;
  reg  [5:0]  wr_addr0;
  reg  [39:0] wr_data0;
  reg         wr_en1;
  reg  [5:0]  wr_addr1;
  reg  [39:0] wr_data1;

  always @* begin
    rd_addr0 = record_rd_addr0;
    rd_addr1 = record_rd_addr1;
    wr_en0 = 1'b0;
    wr_addr0 = norm_wr_addr0;
    wr_data0 = norm_wr_data0;
    wr_en1 = 1'b0;
    wr_addr1 = norm_wr_addr1;
    wr_data1 = norm_wr_data1;
    case (state)
      ACC: begin
        wr_en1 = norm_wr_en1;
      end
      NORM: begin
        wr_en0 = norm_wr_en0;
        wr_en1 = norm_wr_en1;
      end
      SHRINK: begin
        rd_addr0 = shrink_rd_addr;
        wr_en0 = shrink_wr_en;
        wr_addr0 = shrink_wr_addr;
        wr_data0 = shrink_wr_data;
      end
      SWEEP: begin
        rd_addr0 = sweep_rd_addr0;
        rd_addr1 = sweep_rd_addr1;
        wr_en0 = sweep_wr_en0;
        wr_addr0 = sweep_wr_addr0;
        wr_data0 = sweep_wr_data0;
        wr_en1 = sweep_wr_en1;
        wr_addr1 = sweep_wr_addr1;
        wr_data1 = sweep_wr_data1;
      end
      INVROOT: begin
        rd_addr0 = invroot_rd_addr;
      end
      WHITEN: begin
        rd_addr0 = whiten_rd_addr;
        wr_en0 = whiten_wr_en;
        wr_addr0 = whiten_wr_addr;
        wr_data0 = whiten_wr_data;
      end
      default: begin
        rd_addr0 = record_rd_addr0;
      end
    endcase
  end

  nce_regfile #(
    .B (B)
  ) u_regfile (
    .clk      (clk),
    .scan_en  (scan_en),
    .rd_addr0 (rd_addr0),
    .rd_data0 (rd_data0),
    .rd_addr1 (rd_addr1),
    .rd_data1 (rd_data1),
    .rd_addr2 (sweep_rd_addr2),
    .rd_data2 (rd_data2),
    .wr_en0   (wr_en0),
    .wr_addr0 (wr_addr0),
    .wr_data0 (wr_data0),
    .wr_en1   (wr_en1),
    .wr_addr1 (wr_addr1),
    .wr_data1 (wr_data1)
  );

endmodule
