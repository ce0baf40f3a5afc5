// Output stream master. Records are read from the output ring in sequence order
// into a four-word FIFO, which covers the reads lost to ring writes. The port
// register is reloaded only when it is empty or its word is taken, so
// m_axis_tdata and m_axis_tvalid hold still under back-pressure. A slot marked
// as a placeholder is not read from the ring, and its record (a header with the
// discard bit and the sequence number, then zero words) is made up on the way
// into the FIFO.
module nce_axis_out #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        scan_en,
  input  wire        record_done,
  input  wire [3:0]  record_slot,
  input  wire        mark_valid,
  input  wire [3:0]  mark_slot,
  output wire [15:0] next_seq,
  output wire        rd_req,
  output wire [8:0]  rd_addr,
  input  wire        rd_grant,
  input  wire [63:0] rd_data,
  output wire [63:0] m_axis_tdata,
  output wire        m_axis_tvalid,
  output wire        m_axis_tlast,
  input  wire        m_axis_tready,
  output reg         event_output,
  output wire [4:0]  records,
  output wire        active
);

  localparam [4:0] FINAL_WORD = (B * B + 1) / 2;

  reg  [15:0]  filled;
  reg  [15:0]  marked;
  reg  [15:0]  out_seq;
  reg  [4:0]   word;
  reg  [4:0]   stored;
  reg          stage_valid;
  reg          stage_last;
  reg          stage_header;
  reg          stage_placeholder;
  reg  [2:0]   count;
  reg  [1:0]   write_ptr;
  reg  [1:0]   read_ptr;
  reg          out_valid;
  reg          out_last;
  reg  [63:0]  out_data;
  wire [259:0] entries;

  wire final_word = word == FINAL_WORD;
  wire has_space = ({1'b0, count} + {3'd0, stage_valid}) < 4'd4;
  wire placeholder = marked[out_seq[3:0]];
  wire slot_ready = filled[out_seq[3:0]] & has_space;
  wire take = slot_ready & (placeholder | rd_grant);
  wire record_read = take & final_word;
  wire push = stage_valid;
  wire load = !out_valid | m_axis_tready;
  wire pop = load & (count != 3'd0);
  wire [64:0] head = entries[65*read_ptr +: 65];

  // The shift is gated, because mark_slot is unknown until the first discard.
  wire [15:0] mark_bit = mark_valid ? (16'd1 << mark_slot) : 16'd0;

  assign next_seq = out_seq;
  assign rd_req = slot_ready & !placeholder;
  assign rd_addr = {out_seq[3:0], word};
  assign m_axis_tdata = out_data;
  assign m_axis_tvalid = out_valid;
  assign m_axis_tlast = out_last;
  assign records = stored;
  assign active = out_valid | (count != 3'd0) | stage_valid | (word != 5'd0);

  // ring reader
  always @(posedge clk) begin
    if (!rst_n) begin
      filled <= 16'd0;
      marked <= 16'd0;
      out_seq <= 16'd0;
      word <= 5'd0;
      stored <= 5'd0;
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= take;
      filled <= (filled | ({15'd0, record_done} << record_slot) | mark_bit) & ~({15'd0, record_read} << out_seq[3:0]);
      marked <= (marked | mark_bit) & ~({15'd0, record_read} << out_seq[3:0]);
      stored <= stored + {4'd0, record_done} + {4'd0, mark_valid} - {4'd0, record_read};
      if (take) begin
        if (final_word) begin
          word <= 5'd0;
          out_seq <= out_seq + 16'd1;
        end else begin
          word <= word + 5'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    stage_last <= final_word;
    stage_header <= word == 5'd0;
    stage_placeholder <= placeholder;
  end

  // out_seq still holds the record's number when its header is pushed,
  // because it moves on only after the last word has been taken.
  wire [63:0] placeholder_word = stage_header ? {33'd0, 1'b1, 14'd0, out_seq} : 64'd0;
  wire [63:0] push_data = stage_placeholder ? placeholder_word : rd_data;

  // FIFO
  genvar e;
  generate
    for (e = 0; e < 4; e = e + 1) begin : g_entry
      wire        entry_clk;
      reg  [64:0] entry;

      nce_clkgate u_entry_gate (
        .clk         (clk),
        .enable      (push & (write_ptr == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= {stage_last, push_data};
      end

      assign entries[65*e+64:65*e] = entry;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n) begin
      count <= 3'd0;
      write_ptr <= 2'd0;
      read_ptr <= 2'd0;
    end else begin
      count <= count + {2'd0, push} - {2'd0, pop};
      if (push)
        write_ptr <= write_ptr + 2'd1;
      if (pop)
        read_ptr <= read_ptr + 2'd1;
    end
  end

  // port register
  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_last <= 1'b0;
      event_output <= 1'b0;
    end else begin
      event_output <= out_valid & out_last & m_axis_tready;
      if (load) begin
        out_valid <= count != 3'd0;
        out_last <= (count != 3'd0) & head[64];
      end
    end
  end

  always @(posedge clk) begin
    if (load)
      out_data <= head[63:0];
  end

endmodule
