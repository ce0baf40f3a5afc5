`timescale 1ns/1ps

// Four-state check that the control outputs of nce_top are never x or z after reset
module nce_xprop_tb;

  reg clk = 1'b0;
  reg pclk = 1'b0;
  reg rst_n = 1'b0;
  reg presetn = 1'b0;
  reg [63:0] s_axis_tdata = 64'd0;
  reg s_axis_tvalid = 1'b0;
  reg s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  reg m_axis_tready = 1'b0;
  reg [511:0] chest_in = 512'd0;
  wire [511:0] chest_out;
  reg [11:0] apb_paddr = 12'd0;
  reg apb_psel = 1'b0;
  reg apb_penable = 1'b0;
  reg apb_pwrite = 1'b0;
  reg [31:0] apb_pwdata = 32'd0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [16:0] scan_out;

  always #0.452 clk = ~clk;

  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  nce_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .chest_in      (chest_in),
    .chest_out     (chest_out),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (17'd0),
    .scan_out      (scan_out)
  );

  integer errors = 0;
  integer samples = 0;
  reg core_checked = 1'b0;
  reg apb_checked = 1'b0;

  // unknown outputs
  always @(negedge clk)
    if (core_checked) begin
      samples = samples + 1;
      if (^{s_axis_tready, m_axis_tvalid, m_axis_tlast} === 1'bx) begin
        errors = errors + 1;
        if (errors <= 10)
          $display("XPROP FAIL at %0.3f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b",
                   $realtime, s_axis_tready, m_axis_tvalid, m_axis_tlast);
      end
    end

  always @(negedge pclk)
    if (apb_checked && ^{apb_pready, apb_pslverr} === 1'bx) begin
      errors = errors + 1;
      if (errors <= 10)
        $display("XPROP FAIL at %0.3f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
    end

  // APB access, started 1 ns after a rising edge of pclk
  task apb_access;
    input write;
    input [11:0] address;
    input [31:0] data;
    integer waits;
    begin
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = write;
      apb_paddr = address;
      apb_pwdata = data;
      @(posedge pclk);
      #1;
      apb_penable = 1'b1;
      waits = 0;
      @(negedge pclk);
      while (apb_pready !== 1'b1 && waits < 64) begin
        waits = waits + 1;
        @(negedge pclk);
      end
      if (waits == 64) begin
        errors = errors + 1;
        $display("XPROP FAIL: APB access to 0x%03h never ended", address);
      end
      @(posedge pclk);
      #1;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  // residual beats at full rate
  integer beat;
  reg streaming = 1'b0;

  always @(posedge clk) begin
    #0.1;
    if (streaming && s_axis_tvalid && s_axis_tready)
      beat = beat + 1;
    s_axis_tvalid = streaming;
    s_axis_tdata = {$random, $random};
    s_axis_tlast = streaming && (beat % 768 == 767 || beat == 1000);
    m_axis_tready = $random;
    chest_in[31:0] = $random;
  end

  initial begin
    beat = 0;
    repeat (20) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    core_checked = 1'b1;
    @(posedge pclk);
    #1;
    presetn = 1'b1;
    apb_checked = 1'b1;
    repeat (24) begin
      @(posedge pclk);
      #1;
    end

    apb_access(1'b0, 12'h008, 32'd0);
    apb_access(1'b1, 12'h014, 32'd1);
    apb_access(1'b1, 12'h010, 32'd0);
    apb_access(1'b1, 12'h004, 32'h3);
    apb_access(1'b0, 12'h004, 32'd0);
    apb_access(1'b0, 12'h00C, 32'd0);
    streaming = 1'b1;
    repeat (20) begin
      @(posedge pclk);
      #1;
    end
    apb_access(1'b0, 12'h040, 32'd0);
    apb_access(1'b0, 12'h008, 32'd0);
    wait (beat >= 2 * 768);
    streaming = 1'b0;
    repeat (1500) @(posedge clk);
    @(posedge pclk);
    #1;
    apb_access(1'b0, 12'h044, 32'd0);
    apb_access(1'b0, 12'h048, 32'd0);

    if (errors == 0 && samples > 3000)
      $display("XPROP PASS after %0d clk samples", samples);
    else
      $display("XPROP FAIL with %0d errors after %0d clk samples", errors, samples);
    $finish;
  end

endmodule
