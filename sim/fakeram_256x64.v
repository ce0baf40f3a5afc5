// Simulation model of the kit SRAM fakeram_256x64.
// A write replaces the word. A read returns the old word in the next cycle,
// and rd_out is unknown after any cycle without a read, so that a reader that
// looks at it later fails in a four-state simulator. Unknown controls corrupt
// the whole array.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];
  integer    i;

  always @(posedge clk) begin
    if ((^ce_in === 1'bx) || (ce_in && ((^we_in === 1'bx) || (^addr_in === 1'bx)))) begin
      for (i = 0; i < 256; i = i + 1)
        mem[i] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
      rd_out <= {64{1'bx}};
    end else if (ce_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= {64{1'bx}};
    end
  end

endmodule
