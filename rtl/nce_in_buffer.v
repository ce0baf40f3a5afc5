// Input ring of RB slots over two single-port SRAMs. Word w of the ring is in
// SRAM w mod 2 at address w/2, so a writer and a reader that walk consecutive
// words take turns on the two, and a read that meets a write waits a cycle. A
// slot is reserved at the first beat of an RB, committed with its descriptor
// and the feeder's sequence number when its last word is written, and freed in
// order by the dispatcher.
module nce_in_buffer #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        rb_start,
  input  wire        rb_abort,
  input  wire        rb_complete,
  input  wire [15:0] rb_seq,
  input  wire        word_valid,
  input  wire [63:0] word_data,
  input  wire [6:0]  word_offset,
  input  wire        word_last,
  input  wire [15:0] rb_threshold,
  input  wire [2:0]  rb_cap,
  output reg         slot_available,
  output wire [4:0]  slots_in_use,
  output wire        rb_ready,
  output wire [34:0] head_desc,
  output wire [8:0]  head_base,
  input  wire        rd_req,
  input  wire [8:0]  rd_addr,
  output wire        rd_grant,
  output wire [63:0] rd_data,
  input  wire        rb_free
);

  localparam WORDS = 12 * B;
  localparam SLOTS = 512 / WORDS;
  localparam [8:0] SLOT_WORDS = WORDS;
  localparam [8:0] LAST_BASE = 512 - 512 % WORDS - WORDS;
  localparam [3:0] SLOT_COUNT = SLOTS;
  localparam [3:0] LAST_SLOT = SLOT_COUNT - 4'd1;

  reg  [3:0]        reserved;
  reg  [3:0]        committed;
  reg  [3:0]        write_slot;
  reg  [3:0]        read_slot;
  reg  [8:0]        write_base;
  reg  [8:0]        read_base;
  reg  [15:0]       rb_sequence;
  wire              sequence_clk;
  reg               read_odd;
  wire [35*SLOTS-1:0] desc;
  wire [63:0]       even_data;
  wire [63:0]       odd_data;

  wire commit = word_valid & word_last;
  wire [3:0] reserved_next = reserved + {3'd0, rb_start} - {3'd0, rb_abort} - {3'd0, rb_free};

  assign slots_in_use = {1'b0, reserved};
  assign rb_ready = committed != 4'd0;
  assign head_base = read_base;
  assign head_desc = desc[35*read_slot +: 35];

  // slot bookkeeping
  always @(posedge clk) begin
    if (!rst_n) begin
      reserved <= 4'd0;
      slot_available <= 1'b0;
      committed <= 4'd0;
      write_slot <= 4'd0;
      read_slot <= 4'd0;
      write_base <= 9'd0;
      read_base <= 9'd0;
    end else begin
      reserved <= reserved_next;
      slot_available <= reserved_next < SLOT_COUNT;
      committed <= committed + {3'd0, commit} - {3'd0, rb_free};
      if (commit) begin
        write_slot <= (write_slot == LAST_SLOT) ? 4'd0 : write_slot + 4'd1;
        write_base <= (write_base == LAST_BASE) ? 9'd0 : write_base + SLOT_WORDS;
      end
      if (rb_free) begin
        read_slot <= (read_slot == LAST_SLOT) ? 4'd0 : read_slot + 4'd1;
        read_base <= (read_base == LAST_BASE) ? 9'd0 : read_base + SLOT_WORDS;
      end
    end
  end

  // One register holds the number, because the RB's last word is written a few
  // cycles after its end and the next complete RB takes 768 beats.
  nce_clkgate u_sequence_gate (
    .clk         (clk),
    .enable      (rb_complete),
    .test_enable (scan_en),
    .gated_clk   (sequence_clk)
  );

  always @(posedge sequence_clk) begin
    rb_sequence <= rb_seq;
  end

  // descriptors
  genvar s;
  generate
    for (s = 0; s < SLOTS; s = s + 1) begin : g_slot
      wire        desc_clk;
      reg  [34:0] entry;

      nce_clkgate u_desc_gate (
        .clk         (clk),
        .enable      (commit & (write_slot == s)),
        .test_enable (scan_en),
        .gated_clk   (desc_clk)
      );

      always @(posedge desc_clk) begin
        entry <= {rb_cap, rb_threshold, rb_sequence};
      end

      assign desc[35*s+34:35*s] = entry;
    end
  endgenerate

  // SRAM ports
  wire [8:0] write_addr = write_base + {2'd0, word_offset};
  wire even_write = word_valid & !write_addr[0];
  wire odd_write = word_valid & write_addr[0];
  wire even_read = rd_grant & !rd_addr[0];
  wire odd_read = rd_grant & rd_addr[0];

  assign rd_grant = rd_req & !(word_valid & (write_addr[0] == rd_addr[0]));

  nce_sram_256x64 u_sram_even (
    .clk   (clk),
    .ce    (even_write | even_read),
    .we    (even_write),
    .addr  (even_write ? write_addr[8:1] : rd_addr[8:1]),
    .wdata (word_data),
    .rdata (even_data)
  );

  nce_sram_256x64 u_sram_odd (
    .clk   (clk),
    .ce    (odd_write | odd_read),
    .we    (odd_write),
    .addr  (odd_write ? write_addr[8:1] : rd_addr[8:1]),
    .wdata (word_data),
    .rdata (odd_data)
  );

  always @(posedge clk) begin
    read_odd <= rd_addr[0];
  end

  assign rd_data = read_odd ? odd_data : even_data;

endmodule
