// Four-entry input FIFO of the dispatch port
module nce_tile_fifo #(
  parameter WIDTH = 65
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,
  input  wire             push,
  input  wire [WIDTH-1:0] push_data,
  input  wire             pop,
  output wire             valid,
  output wire [WIDTH-1:0] head
);

  reg  [1:0] write_pointer;
  reg  [1:0] read_pointer;
  reg  [2:0] count;
  wire [4*WIDTH-1:0] entries;

  // pointers
  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      count <= count + {2'd0, push} - {2'd0, pop};
    end
  end

  // The checks start once a reset has been seen: until then the registers
  // hold whatever they powered up with. Only the checks read this register,
  // so synthesis removes it together with them.
  reg checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // credits keep the FIFO from overflowing
  always @(posedge clk) begin
    if (checking && rst_n && push && !pop)
      assert (count != 3'd4);
    if (checking && rst_n && pop)
      assert (count != 3'd0);
  end

  // storage, one clock gate per entry
  genvar i;
  generate
    for (i = 0; i < 4; i = i + 1) begin : slot
      wire gated_clk;
      reg [WIDTH-1:0] entry;

      nce_clkgate u_gate (
        .clk         (clk),
        .enable      (push && write_pointer == i),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always @(posedge gated_clk) begin
        entry <= push_data;
      end

      assign entries[i*WIDTH +: WIDTH] = entry;
    end
  endgenerate

  assign valid = (count != 3'd0);
  assign head = entries[read_pointer*WIDTH +: WIDTH];

endmodule
