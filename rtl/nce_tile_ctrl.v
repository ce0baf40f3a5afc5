// Tile sequencing: takes the RB header, starts each phase when the previous one
// is done, collects the record header fields and streams the record out of the
// register file after the grant. The state also selects which unit owns the
// register file and the complex multiplier.
module nce_tile_ctrl #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,

  // dispatch
  input  wire        disp_valid,
  input  wire        fifo_valid,
  input  wire [63:0] fifo_head,
  output wire        header_pop,

  // phases
  output reg  [3:0]  state,
  output reg         acc_start,
  input  wire        acc_done,
  output reg         init_v,
  output reg         norm_start,
  input  wire        norm_done,
  input  wire        norm_degenerate,
  input  wire [5:0]  norm_exponent,
  input  wire        norm_saturated,
  output reg         shrink_start,
  input  wire        shrink_done,
  input  wire        shrink_saturated,
  output wire [15:0] threshold,
  output wire [2:0]  cap,
  output reg         sweep_start,
  input  wire        sweep_done,
  input  wire [2:0]  sweep_sweeps,
  input  wire        sweep_converged,
  input  wire        sweep_saturated,
  output reg         invroot_start,
  input  wire        invroot_done,
  input  wire [3:0]  invroot_cmax,
  input  wire        invroot_any_valid,
  input  wire        invroot_any_invalid,
  output reg         whiten_start,
  input  wire        whiten_done,
  input  wire        whiten_saturated,

  // record
  output wire [5:0]  rd_addr0,
  output wire [5:0]  rd_addr1,
  input  wire [39:0] rd_data0,
  input  wire [39:0] rd_data1,
  input  wire        res_grant,
  output wire        res_req_next,
  output wire        res_valid_next,
  output wire [63:0] res_data_next,
  output wire        res_last_next,
  output wire        st_idle_next
);

  localparam IDLE    = 4'd0;
  localparam ACC     = 4'd1;
  localparam NORM    = 4'd2;
  localparam SHRINK  = 4'd3;
  localparam SWEEP   = 4'd4;
  localparam INVROOT = 4'd5;
  localparam WHITEN  = 4'd6;
  localparam REQUEST = 4'd7;
  localparam SEND    = 4'd8;

  localparam ELEMENTS = B * B;
  localparam WORDS = (ELEMENTS + 1) / 2 + 1;

  assign header_pop = (state == IDLE) && fifo_valid;

  // RB header, held for the whole RB
  wire        header_clk;
  reg  [15:0] sequence_number;
  reg  [15:0] threshold_value;
  reg  [2:0]  cap_value;

  nce_clkgate u_header_gate (
    .clk         (clk),
    .enable      (header_pop),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    sequence_number <= fifo_head[15:0];
    threshold_value <= fifo_head[31:16];
    cap_value <= fifo_head[34:32];
  end

  assign threshold = threshold_value;
  assign cap = cap_value;

  // phase sequence
  reg [4:0] word;
  reg [5:0] record_addr;
  reg       rb_degenerate;
  reg [2:0] sweeps;
  reg       converged;
  reg       lane_saturated;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      acc_start <= 1'b0;
      init_v <= 1'b0;
      norm_start <= 1'b0;
      shrink_start <= 1'b0;
      sweep_start <= 1'b0;
      invroot_start <= 1'b0;
      whiten_start <= 1'b0;
      word <= 5'd0;
      record_addr <= 6'd0;
      rb_degenerate <= 1'b0;
      sweeps <= 3'd0;
      converged <= 1'b0;
      lane_saturated <= 1'b0;
    end else begin
      acc_start <= 1'b0;
      init_v <= 1'b0;
      norm_start <= 1'b0;
      shrink_start <= 1'b0;
      sweep_start <= 1'b0;
      invroot_start <= 1'b0;
      whiten_start <= 1'b0;
      case (state)
        IDLE: begin
          if (fifo_valid) begin
            state <= ACC;
            acc_start <= 1'b1;
            init_v <= 1'b1;
            rb_degenerate <= 1'b0;
            sweeps <= 3'd0;
            converged <= 1'b0;
            lane_saturated <= 1'b0;
          end
        end
        ACC: begin
          if (acc_done) begin
            state <= NORM;
            norm_start <= 1'b1;
          end
        end
        NORM: begin
          if (norm_done && norm_degenerate) begin
            state <= REQUEST;
            rb_degenerate <= 1'b1;
            record_addr <= 6'd24;
          end else if (norm_done) begin
            state <= SHRINK;
            shrink_start <= 1'b1;
          end
        end
        SHRINK: begin
          if (shrink_done) begin
            state <= SWEEP;
            sweep_start <= 1'b1;
          end
        end
        SWEEP: begin
          if (sweep_done) begin
            state <= INVROOT;
            invroot_start <= 1'b1;
            sweeps <= sweep_sweeps;
            converged <= sweep_converged;
            lane_saturated <= sweep_saturated;
          end
        end
        INVROOT: begin
          if (invroot_done) begin
            state <= WHITEN;
            whiten_start <= 1'b1;
          end
        end
        WHITEN: begin
          if (whiten_done) begin
            state <= REQUEST;
            record_addr <= 6'd24;
          end
        end
        REQUEST: begin
          if (res_grant) begin
            state <= SEND;
            word <= 5'd1;
            record_addr <= record_addr + 6'd2;
          end
        end
        SEND: begin
          word <= word + 5'd1;
          record_addr <= record_addr + 6'd2;
          if (word == WORDS - 1) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // record header
  wire signed [7:0] exponent_out = {4'd0, invroot_cmax} - 8'sd20 - {{3{norm_exponent[5]}}, norm_exponent[5:1]};
  wire        use_exponent = !rb_degenerate && invroot_any_valid;
  wire [7:0]  record_exponent = use_exponent ? exponent_out : 8'd0;
  wire        record_degenerate = rb_degenerate || invroot_any_invalid;
  wire        record_saturated = !rb_degenerate && (norm_saturated || shrink_saturated || lane_saturated || whiten_saturated);
  wire [63:0] header = {34'd0, record_saturated, record_degenerate, converged, sweeps, record_exponent, sequence_number};

  // record data, two W elements per word
  wire        upper_present = (ELEMENTS % 2 == 0) || (word != WORDS - 1);
  wire [31:0] lower = rb_degenerate ? 32'd0 : {rd_data0[35:20], rd_data0[15:0]};
  wire [31:0] upper = (rb_degenerate || !upper_present) ? 32'd0 : {rd_data1[35:20], rd_data1[15:0]};
  wire        granted = (state == REQUEST) && res_grant;

  assign rd_addr0 = record_addr;
  assign rd_addr1 = record_addr + 6'd1;

  assign res_req_next = (state == REQUEST) && !res_grant;
  assign res_valid_next = granted || (state == SEND);
  assign res_data_next = granted ? header : ((state == SEND) ? {upper, lower} : 64'd0);
  assign res_last_next = (state == SEND) && (word == WORDS - 1);
  assign st_idle_next = (state == IDLE) && !fifo_valid && !disp_valid;

endmodule
