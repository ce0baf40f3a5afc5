// Four-phase request and acknowledge between a source and a destination clock.
// The destination serves each request once, in a cycle where dst_ready is 1,
// and only after it has seen the request low since its own reset, so that a
// request raised before a destination reset is never served late. The source
// raises a new request only after the previous acknowledge has fallen.
module nce_cdc_handshake (
  input  wire src_clk,
  input  wire src_rst_n,
  input  wire src_start,
  input  wire src_cancel,
  output wire src_busy,
  output wire src_done,
  input  wire dst_clk,
  input  wire dst_rst_n,
  input  wire dst_ready,
  output wire dst_pending,
  output wire dst_fire
);

  reg  pending;
  reg  request;
  wire ack_seen;
  reg  armed;
  reg  ack;
  wire request_seen;

  // source side
  nce_sync u_ack_sync (
    .clk (src_clk),
    .d   (ack),
    .q   (ack_seen)
  );

  assign src_busy = pending;
  assign src_done = request & ack_seen;

  always @(posedge src_clk) begin
    if (!src_rst_n) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (src_done) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (src_cancel) begin
      pending <= 1'b0;
      request <= 1'b0;
    end else if (src_start) begin
      pending <= 1'b1;
    end else if (pending & !ack_seen) begin
      request <= 1'b1;
    end
  end

  // destination side
  nce_sync u_request_sync (
    .clk (dst_clk),
    .d   (request),
    .q   (request_seen)
  );

  assign dst_pending = request_seen & armed;
  assign dst_fire = dst_pending & dst_ready;

  always @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      armed <= 1'b0;
      ack <= 1'b0;
    end else if (!request_seen) begin
      armed <= 1'b1;
      ack <= 1'b0;
    end else if (dst_fire) begin
      armed <= 1'b0;
      ack <= 1'b1;
    end
  end

endmodule
