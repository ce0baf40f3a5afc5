// Core-domain registers, which hold the live configuration, the six event
// counters and the read data of core accesses. An apply loads the live set
// from the holding set and may clear the counters. A counter saturates at all
// ones, and a write from APB wins over its event in the same cycle.
module nce_core_regs #(
  parameter B = 4
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire           apply_fire,
  input  wire           hold_enable,
  input  wire [15:0]    hold_threshold,
  input  wire [2:0]     hold_cap,
  input  wire [6*B-1:0] hold_beam,
  input  wire           hold_clear,
  input  wire           access_fire,
  input  wire [2:0]     access_select,
  input  wire           access_write,
  input  wire [31:0]    access_wdata,
  output reg  [31:0]    access_rdata,
  input  wire           event_accepted,
  input  wire           event_output,
  input  wire           event_frame_error,
  input  wire           event_capped,
  input  wire           event_degenerate,
  input  wire           event_saturated,
  input  wire           idle,
  input  wire [7:0]     tiles_busy,
  input  wire [4:0]     in_slots,
  input  wire [4:0]     out_records,
  output reg            live_enable,
  output reg  [15:0]    live_threshold,
  output reg  [2:0]     live_cap,
  output reg  [6*B-1:0] live_beam
);

  localparam [2:0] SELECT_STATUS = 3'd7;

  wire [5:0]   events;
  wire [191:0] counters;
  wire         live_clk;
  wire         read_clk;

  assign events = {event_saturated, event_degenerate, event_capped,
                   event_frame_error, event_output, event_accepted};

  wire clear = apply_fire & hold_clear;
  wire [31:0] status = {3'd0, out_records, 3'd0, in_slots, tiles_busy, 5'd0, idle, 2'd0};
  wire [31:0] counter_read = counters[32*access_select +: 32];

  // live set
  integer b;

  nce_clkgate u_live_gate (
    .clk         (clk),
    .enable      (apply_fire | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (live_clk)
  );

  always @(posedge live_clk) begin
    if (!rst_n) begin
      live_enable <= 1'b0;
      live_threshold <= 16'h0100;
      live_cap <= 3'd5;
      for (b = 0; b < B; b = b + 1)
        live_beam[6*b +: 6] <= b[5:0];
    end else begin
      live_enable <= hold_enable;
      live_threshold <= hold_threshold;
      live_cap <= hold_cap;
      live_beam <= hold_beam;
    end
  end

  // counters
  genvar c;
  generate
    for (c = 0; c < 6; c = c + 1) begin : g_counter
      wire        counter_clk;
      reg  [31:0] value;
      wire        written = access_fire & access_write & (access_select == c);

      nce_clkgate u_counter_gate (
        .clk         (clk),
        .enable      (events[c] | written | clear | !rst_n),
        .test_enable (scan_en),
        .gated_clk   (counter_clk)
      );

      always @(posedge counter_clk) begin
        if (!rst_n)
          value <= 32'd0;
        else if (written)
          value <= access_wdata;
        else if (clear)
          value <= 32'd0;
        else if (events[c] & (value != 32'hFFFFFFFF))
          value <= value + 32'd1;
      end

      assign counters[32*c+31:32*c] = value;
    end
  endgenerate

  // read data, held until the next access
  nce_clkgate u_read_gate (
    .clk         (clk),
    .enable      (access_fire),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always @(posedge read_clk) begin
    access_rdata <= (access_select == SELECT_STATUS) ? status : counter_read;
  end

endmodule
