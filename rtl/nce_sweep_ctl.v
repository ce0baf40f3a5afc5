// Sweep loop of the eigen-decomposition in the register file.
// Before every sweep, and once more after the last one allowed, the off-diagonal entries are
// read three per cycle and compared with tau_t. The loop stops when all of them are below it
// or cap sweeps have run, and otherwise starts the rotations of one sweep in cyclic row order
// on the lane, each as soon as the lane is ready.
module nce_sweep_ctl #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [19:0] tau_t,
  input  wire [2:0]  cap,
  output reg         done,
  output reg  [2:0]  sweeps,
  output reg         converged,
  output reg         saturated,

  output wire [5:0]  rd_addr0,
  output wire [5:0]  rd_addr1,
  output wire [5:0]  rd_addr2,
  input  wire [39:0] rd_data0,
  input  wire [39:0] rd_data1,
  input  wire [39:0] rd_data2,
  output wire        wr_en0,
  output wire        wr_en1,
  output wire [5:0]  wr_addr0,
  output wire [5:0]  wr_addr1,
  output wire [39:0] wr_data0,
  output wire [39:0] wr_data1
);

  localparam NT = B * (B + 1) / 2;
  localparam GROUPS = (NT + 2) / 3;

  localparam IDLE = 2'd0;
  localparam CHECK = 2'd1;
  localparam SWEEP = 2'd2;

  // off-diagonal triangle entry
  function off_diagonal;
    input [5:0] addr;
    integer j;
    begin
      off_diagonal = addr < NT;
      for (j = 0; j < B; j = j + 1) begin
        if (addr == j * B - (j * (j - 1)) / 2)
          off_diagonal = 1'b0;
      end
    end
  endfunction

  // below the threshold, |x| < tau as ~x < tau - 1 for negative x
  function below;
    input [19:0] x;
    input [20:0] tau;
    input [20:0] tau_less;
    reg [20:0] folded;
    begin
      folded = {1'b0, x[19] ? ~x : x};
      if (x[19])
        below = $signed(folded) < $signed(tau_less);
      else
        below = $signed(folded) < $signed(tau);
    end
  endfunction

  reg [1:0] state;
  reg [20:0] tau;
  reg [20:0] tau_less;
  reg [2:0] cap_value;

  // check reads
  reg [5:0] check_base;
  reg [3:0] check_step;
  reg [2:0] issue_mask;
  reg [2:0] data_mask;
  reg [39:0] data0;
  reg [39:0] data1;
  reg [39:0] data2;
  reg all_below;

  wire issuing = state == CHECK && check_step < GROUPS;
  wire [5:0] check_addr0 = check_base;
  wire [5:0] check_addr1 = check_base + 6'd1;
  wire [5:0] check_addr2 = check_base + 6'd2;

  wire group_below =
    (!data_mask[0] || (below(data0[19:0], tau, tau_less) && below(data0[39:20], tau, tau_less))) &&
    (!data_mask[1] || (below(data1[19:0], tau, tau_less) && below(data1[39:20], tau, tau_less))) &&
    (!data_mask[2] || (below(data2[19:0], tau, tau_less) && below(data2[39:20], tau, tau_less)));

  always @(posedge clk) begin
    issue_mask <= {issuing && off_diagonal(check_addr2), issuing && off_diagonal(check_addr1), issuing && off_diagonal(check_addr0)};
    data_mask <= issue_mask;
    data0 <= rd_data0;
    data1 <= rd_data1;
    data2 <= rd_data2;
  end

  // rotation order
  reg [2:0] row_p;
  reg [2:0] row_q;
  reg sweep_end;

  wire lane_ready;
  wire lane_clamped;
  wire lane_update0;
  wire lane_update1;
  wire lane_update2;
  wire lane_start = state == SWEEP && lane_ready && !sweep_end;
  wire check_end = state == CHECK && check_step == GROUPS + 2;

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      sweeps <= 3'd0;
      converged <= 1'b0;
      saturated <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        state <= CHECK;
        sweeps <= 3'd0;
        converged <= 1'b0;
        saturated <= 1'b0;
      end else begin
        if (lane_clamped)
          saturated <= 1'b1;
        if (check_end && all_below) begin
          state <= IDLE;
          done <= 1'b1;
          converged <= 1'b1;
        end else if (check_end && sweeps == cap_value) begin
          state <= IDLE;
          done <= 1'b1;
        end else if (check_end) begin
          state <= SWEEP;
        end else if (state == SWEEP && lane_ready && sweep_end) begin
          state <= CHECK;
          sweeps <= sweeps + 3'd1;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (start) begin
      tau <= {1'b0, tau_t};
      tau_less <= {1'b0, tau_t} - 21'd1;
      cap_value <= cap;
    end

    if (state != CHECK) begin
      check_base <= 6'd0;
      check_step <= 4'd0;
      all_below <= 1'b1;
    end else begin
      check_base <= check_base + 6'd3;
      check_step <= check_step + 4'd1;
      all_below <= all_below && group_below;
    end

    if (state != SWEEP) begin
      row_p <= 3'd0;
      row_q <= 3'd1;
      sweep_end <= 1'b0;
    end else if (lane_start) begin
      row_p <= row_q == B - 1 ? row_p + 3'd1 : row_p;
      row_q <= row_q == B - 1 ? row_p + 3'd2 : row_q + 3'd1;
      sweep_end <= row_p == B - 2;
    end
  end

  // lane
  wire [5:0] lane_rd_addr0;
  wire [5:0] lane_rd_addr1;
  wire [5:0] lane_rd_addr2;

  nce_lane #(
    .B (B)
  ) u_lane (
    .clk        (clk),
    .rst_n      (rst_n),
    .start      (lane_start),
    .p          (row_p),
    .q          (row_q),
    .ready      (lane_ready),
    .clamped    (lane_clamped),
    .rd_addr0   (lane_rd_addr0),
    .rd_addr1   (lane_rd_addr1),
    .rd_addr2   (lane_rd_addr2),
    .rd_update0 (lane_update0),
    .rd_update1 (lane_update1),
    .rd_update2 (lane_update2),
    .rd_data0   (rd_data0),
    .rd_data1   (rd_data1),
    .rd_data2   (rd_data2),
    .wr_en0     (wr_en0),
    .wr_en1     (wr_en1),
    .wr_addr0   (wr_addr0),
    .wr_addr1   (wr_addr1),
    .wr_data0   (wr_data0),
    .wr_data1   (wr_data1)
  );

  assign rd_addr0 = state == CHECK ? check_addr0 : lane_rd_addr0;
  assign rd_addr1 = state == CHECK ? check_addr1 : lane_rd_addr1;
  assign rd_addr2 = state == CHECK ? check_addr2 : lane_rd_addr2;

  // The checks start once a reset has been seen: until then the registers
  // hold whatever they powered up with. Only the checks read this register,
  // so synthesis removes it together with them.
  reg checking = 1'b0;
  always @(posedge clk) begin
    if (!rst_n)
      checking <= 1'b1;
  end

  // Entries read for an update and not yet written back. The set only feeds the
  // assertions, so synthesis removes it together with them.
  reg [63:0] pending;
  wire [63:0] written = ({64{wr_en0}} & (64'd1 << wr_addr0)) | ({64{wr_en1}} & (64'd1 << wr_addr1));
  wire [63:0] outstanding = pending & ~written;
  wire [63:0] claimed =
    ({64{lane_update0}} & (64'd1 << lane_rd_addr0)) |
    ({64{lane_update1}} & (64'd1 << lane_rd_addr1)) |
    ({64{lane_update2}} & (64'd1 << lane_rd_addr2));

  always @(posedge clk) begin
    if (!rst_n || start)
      pending <= 64'd0;
    else
      pending <= outstanding | claimed;
  end

  always @(posedge clk) begin
    if (checking && rst_n && issuing)
      assert (!outstanding[check_addr0] && !outstanding[check_addr1] && !outstanding[check_addr2]);
    if (checking && rst_n && lane_update0)
      assert (!outstanding[lane_rd_addr0]);
    if (checking && rst_n && lane_update1)
      assert (!outstanding[lane_rd_addr1]);
    if (checking && rst_n && lane_update2)
      assert (!outstanding[lane_rd_addr2]);
  end

endmodule
