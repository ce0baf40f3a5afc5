// Tile register file, each entry a group of flip-flops on its own gated clock.
// Read addresses are registered, so a read also returns a write made in the cycle its
// address was presented.
module nce_regfile #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        scan_en,

  input  wire [5:0]  rd_addr0,
  input  wire [5:0]  rd_addr1,
  input  wire [5:0]  rd_addr2,
  output wire [39:0] rd_data0,
  output wire [39:0] rd_data1,
  output wire [39:0] rd_data2,

  input  wire        wr_en0,
  input  wire        wr_en1,
  input  wire [5:0]  wr_addr0,
  input  wire [5:0]  wr_addr1,
  input  wire [39:0] wr_data0,
  input  wire [39:0] wr_data1
);

  localparam NT = B * (B + 1) / 2;
  localparam V_BASE = 24;
  localparam V_END = V_BASE + B * B;

  // entries as seen on the read ports, zero where nothing is stored
  wire [64*40-1:0] view;

  genvar e;
  generate
    for (e = 0; e < 64; e = e + 1) begin : g_entry
      wire hit0 = wr_en0 && wr_addr0 == e;
      wire hit1 = wr_en1 && wr_addr1 == e;
      wire [39:0] data = ({40{hit0 && !hit1}} & wr_data0) | ({40{hit1}} & wr_data1);

      if (e < NT) begin : g_triangle
        wire gated_clk;
        reg [39:0] value;

        nce_clkgate u_gate (
          .clk         (clk),
          .enable      (hit0 | hit1),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          value <= data;
        end

        assign view[e*40 +: 40] = value;
      end else if (e >= V_BASE && e < V_END) begin : g_vector
        wire gated_clk;
        reg [15:0] value_i;
        reg [15:0] value_q;

        nce_clkgate u_gate (
          .clk         (clk),
          .enable      (hit0 | hit1),
          .test_enable (scan_en),
          .gated_clk   (gated_clk)
        );

        always @(posedge gated_clk) begin
          value_i <= data[15:0];
          value_q <= data[35:20];
        end

        assign view[e*40 +: 40] = {{4{value_q[15]}}, value_q, {4{value_i[15]}}, value_i};
      end else begin : g_empty
        assign view[e*40 +: 40] = 40'd0;
      end
    end
  endgenerate

  // read ports
  reg [5:0] rd_addr0_q;
  reg [5:0] rd_addr1_q;
  reg [5:0] rd_addr2_q;

  always @(posedge clk) begin
    rd_addr0_q <= rd_addr0;
    rd_addr1_q <= rd_addr1;
    rd_addr2_q <= rd_addr2;
  end

  reg [39:0] data0;
  reg [39:0] data1;
  reg [39:0] data2;
  integer k;

  // AND-OR selection, port 2 reaching the triangle only
  always @* begin
    data0 = 40'd0;
    data1 = 40'd0;
    data2 = 40'd0;
    for (k = 0; k < 64; k = k + 1) begin
      if (rd_addr0_q == k)
        data0 = data0 | view[k*40 +: 40];
      if (rd_addr1_q == k)
        data1 = data1 | view[k*40 +: 40];
      if (rd_addr2_q == k && k < NT)
        data2 = data2 | view[k*40 +: 40];
    end
  end

  assign rd_data0 = data0;
  assign rd_data1 = data1;
  assign rd_data2 = data2;

  // Port 1 wins a double write, which no phase may issue
  always @(posedge clk) begin
    if (wr_en0 && wr_en1)
      assert (wr_addr0 != wr_addr1);
  end

endmodule
