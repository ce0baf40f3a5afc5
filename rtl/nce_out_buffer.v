// Output ring of 16 record slots of 32 words over two single-port SRAMs.
// Word w is in SRAM w mod 2 at address w/2, as in the input ring. A write
// always goes first, and a read that wants the same SRAM in that cycle is
// refused and retried by the reader.
module nce_out_buffer (
  input  wire        clk,
  input  wire        wr_valid,
  input  wire [8:0]  wr_addr,
  input  wire [63:0] wr_data,
  input  wire        rd_req,
  input  wire [8:0]  rd_addr,
  output wire        rd_grant,
  output wire [63:0] rd_data
);

  reg  read_odd;
  wire [63:0] even_data;
  wire [63:0] odd_data;

  wire even_write = wr_valid & !wr_addr[0];
  wire odd_write = wr_valid & wr_addr[0];
  wire even_read = rd_grant & !rd_addr[0];
  wire odd_read = rd_grant & rd_addr[0];

  assign rd_grant = rd_req & !(wr_valid & (wr_addr[0] == rd_addr[0]));

  nce_sram_256x64 u_sram_even (
    .clk   (clk),
    .ce    (even_write | even_read),
    .we    (even_write),
    .addr  (even_write ? wr_addr[8:1] : rd_addr[8:1]),
    .wdata (wr_data),
    .rdata (even_data)
  );

  nce_sram_256x64 u_sram_odd (
    .clk   (clk),
    .ce    (odd_write | odd_read),
    .we    (odd_write),
    .addr  (odd_write ? wr_addr[8:1] : rd_addr[8:1]),
    .wdata (wr_data),
    .rdata (odd_data)
  );

  always @(posedge clk) begin
    read_odd <= rd_addr[0];
  end

  assign rd_data = read_odd ? odd_data : even_data;

endmodule
