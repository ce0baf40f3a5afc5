// Result collector. Tiles with a record ready are granted the shared result bus
// one at a time, round-robin after the tile granted last, and only while the
// output-ring slot of the sequence number they hold is free. The record is
// written to slot seq mod 16 as it arrives and released to the output with its
// last word. Sequence numbers of discarded RBs wait in a four-entry queue,
// filled against the feeder's credits, until their slot is free and can be
// marked as a placeholder.
module nce_collect (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,
  input  wire [7:0]   res_req,
  input  wire         res_valid,
  input  wire [63:0]  res_data,
  input  wire         res_last,
  output reg  [7:0]   res_grant,
  input  wire [127:0] tile_seq,
  input  wire [15:0]  next_seq,
  input  wire         discard_valid,
  input  wire [15:0]  discard_seq,
  output reg          discard_credit,
  output reg          mark_valid,
  output reg  [3:0]   mark_slot,
  output reg  [7:0]   tile_done,
  output reg          wr_valid,
  output reg  [8:0]   wr_addr,
  output reg  [63:0]  wr_data,
  output reg          record_done,
  output reg  [3:0]   record_slot,
  output reg          event_capped,
  output reg          event_degenerate,
  output reg          event_saturated,
  output wire         busy
);

  wire [7:0] slot_free;
  reg        receiving;
  reg  [2:0] current;
  reg  [2:0] last_grant;
  reg  [3:0] slot;
  reg  [4:0] word;
  reg  [2:0] pick;
  reg        found;
  reg  [2:0] candidate;
  reg  [2:0] queued;
  reg  [1:0] queue_write;
  reg  [1:0] queue_read;
  reg        head_free;
  wire [63:0] queue;

  wire [7:0] eligible = res_req & slot_free;
  wire header = receiving & res_valid & (word == 5'd0);

  assign busy = receiving;

  // round-robin after the last grant
  integer i;
  always @(*) begin
    pick = 3'd0;
    found = 1'b0;
    candidate = 3'd0;
    for (i = 1; i <= 8; i = i + 1) begin
      candidate = last_grant + i[2:0];
      if (!found && eligible[candidate]) begin
        pick = candidate;
        found = 1'b1;
      end
    end
  end

  // ring slot of each tile's record
  genvar t;
  generate
    for (t = 0; t < 8; t = t + 1) begin : g_tile
      wire [15:0] distance = tile_seq[16*t+15:16*t] - next_seq;
      reg         free;

      always @(posedge clk) begin
        free <= distance < 16'd16;
      end

      assign slot_free[t] = free;
    end
  endgenerate

  // discard queue
  // head_free is registered, so it describes the head of the previous cycle.
  // A pop therefore waits a cycle after the queue was empty or popped, when
  // that head may not have been the current one.
  wire [15:0] head = queue[16*queue_read +: 16];
  wire        pop = head_free;

  genvar q;
  generate
    for (q = 0; q < 4; q = q + 1) begin : g_queue
      wire        entry_clk;
      reg  [15:0] entry;

      nce_clkgate u_entry_gate (
        .clk         (clk),
        .enable      (discard_valid & (queue_write == q)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= discard_seq;
      end

      assign queue[16*q+15:16*q] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      queued <= 3'd0;
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      head_free <= 1'b0;
      discard_credit <= 1'b0;
      mark_valid <= 1'b0;
    end else begin
      queued <= queued + {2'd0, discard_valid} - {2'd0, pop};
      head_free <= (queued != 3'd0) & !pop & ((head - next_seq) < 16'd16);
      discard_credit <= pop;
      mark_valid <= pop;
      if (discard_valid)
        queue_write <= queue_write + 2'd1;
      if (pop)
        queue_read <= queue_read + 2'd1;
    end
  end

  always @(posedge clk) begin
    mark_slot <= head[3:0];
  end

  // The feeder's credits keep the queue from overflowing.
  always @(posedge clk) begin
    if (rst_n & discard_valid)
      assert (queued != 3'd4);
  end

  // grant and receive
  always @(posedge clk) begin
    if (!rst_n) begin
      res_grant <= 8'd0;
      tile_done <= 8'd0;
      receiving <= 1'b0;
      current <= 3'd0;
      last_grant <= 3'd7;
      slot <= 4'd0;
      word <= 5'd0;
      wr_valid <= 1'b0;
      record_done <= 1'b0;
      event_capped <= 1'b0;
      event_degenerate <= 1'b0;
      event_saturated <= 1'b0;
    end else begin
      res_grant <= 8'd0;
      tile_done <= 8'd0;
      record_done <= 1'b0;
      wr_valid <= receiving & res_valid;
      event_capped <= header & !res_data[27] & !res_data[28];
      event_degenerate <= header & res_data[28];
      event_saturated <= header & res_data[29];
      if (!receiving) begin
        if (found) begin
          res_grant[pick] <= 1'b1;
          receiving <= 1'b1;
          current <= pick;
          last_grant <= pick;
          slot <= tile_seq[16*pick +: 4];
          word <= 5'd0;
        end
      end else if (res_valid) begin
        word <= word + 5'd1;
        if (res_last) begin
          receiving <= 1'b0;
          record_done <= 1'b1;
          tile_done[current] <= 1'b1;
        end
      end
    end
  end

  always @(posedge clk) begin
    wr_addr <= {slot, word};
    wr_data <= res_data;
    record_slot <= slot;
  end

endmodule
