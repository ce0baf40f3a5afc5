// Inverse square roots of the B eigenvalues. Each diagonal entry becomes a slot
// (mant, c, y, work) on a ring that advances every cycle. The slot at position 0
// issues its next multiplication, and the product meets the slot again five
// positions on, where it is rounded and stored back. Six rounds run the two
// Newton steps for all rows, and a seventh scales y by sqrt(1.5) into z. The
// ring needs at least six slots to cover the five-cycle product latency, so at
// B = 4 and 5 some of them are idle.
module nce_invroot #(
  parameter B = 4
) (
  input  wire           clk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire           start,
  output reg  [5:0]     rd_addr,
  input  wire [39:0]    rd_data,
  output wire [20:0]    mul_a,
  output wire [20:0]    mul_b,
  input  wire [41:0]    mul_product,
  output reg            done,
  output wire [17*B-1:0] row_y,
  output wire [4*B-1:0]  row_c,
  output wire [B-1:0]    row_valid,
  output reg  [3:0]     cmax,
  output reg            any_valid,
  output reg            any_invalid
);

  localparam SLOT = 60;
  localparam RING = (B < 6) ? 6 : B;

  // slot fields
  localparam Y_LSB = 0;
  localparam WORK_LSB = 17;
  localparam MANT_LSB = 35;
  localparam C_LSB = 55;
  localparam VALID_BIT = 59;

  // diagonal reads
  reg       reading;
  reg [2:0] read_count;
  reg [2:0] read_step;

  always @(posedge clk) begin
    if (!rst_n) begin
      reading <= 1'b0;
      read_count <= 3'd0;
      read_step <= 3'd0;
      rd_addr <= 6'd0;
    end else if (start) begin
      reading <= 1'b1;
      read_count <= 3'd0;
      read_step <= B;
      rd_addr <= 6'd0;
    end else if (reading) begin
      read_count <= read_count + 3'd1;
      read_step <= read_step - 3'd1;
      rd_addr <= rd_addr + {3'd0, read_step};
      if (read_count == B - 1) begin
        reading <= 1'b0;
      end
    end
  end

  // lambda, c and mant, seed
  reg  [2:0]  load_valid;
  reg  [19:0] lambda;

  always @(posedge clk) begin
    if (!rst_n) begin
      load_valid <= 3'd0;
    end else begin
      load_valid <= {load_valid[1:0], reading};
    end
  end

  always @(posedge clk) begin
    lambda <= rd_data[19:0];
  end

  wire       positive = !lambda[19] && lambda != 20'd0;
  reg  [4:0] length;
  integer    n;

  always @* begin
    length = 5'd0;
    for (n = 0; n < 19; n = n + 1) begin
      length = length | ({5{lambda[n] && (lambda[18:0] >> (n + 1)) == 19'd0}} & (n + 1));
    end
  end

  wire [3:0]  c_new = (5'd20 - length) >> 1;
  wire [19:0] mant_new = lambda << {c_new, 1'b0};
  reg  [3:0]  load_c;
  reg  [19:0] load_mant;
  reg         load_positive;

  always @(posedge clk) begin
    load_c <= c_new;
    load_mant <= mant_new;
    load_positive <= positive;
  end

  always @(posedge clk) begin
    if (!rst_n || start) begin
      cmax <= 4'd0;
      any_valid <= 1'b0;
      any_invalid <= 1'b0;
    end else if (load_valid[1]) begin
      if (positive && c_new > cmax) begin
        cmax <= c_new;
      end
      if (positive) begin
        any_valid <= 1'b1;
      end else begin
        any_invalid <= 1'b1;
      end
    end
  end

  // seed table
  reg [15:0] seed;

  always @* begin
    case (load_mant[19:14])
      6'd16: seed = 16'd64535;
      6'd17: seed = 16'd62664;
      6'd18: seed = 16'd60947;
      6'd19: seed = 16'd59364;
      6'd20: seed = 16'd57898;
      6'd21: seed = 16'd56535;
      6'd22: seed = 16'd55265;
      6'd23: seed = 16'd54076;
      6'd24: seed = 16'd52961;
      6'd25: seed = 16'd51912;
      6'd26: seed = 16'd50923;
      6'd27: seed = 16'd49989;
      6'd28: seed = 16'd49104;
      6'd29: seed = 16'd48265;
      6'd30: seed = 16'd47467;
      6'd31: seed = 16'd46707;
      6'd32: seed = 16'd45983;
      6'd33: seed = 16'd45292;
      6'd34: seed = 16'd44630;
      6'd35: seed = 16'd43997;
      6'd36: seed = 16'd43390;
      6'd37: seed = 16'd42808;
      6'd38: seed = 16'd42248;
      6'd39: seed = 16'd41710;
      6'd40: seed = 16'd41192;
      6'd41: seed = 16'd40693;
      6'd42: seed = 16'd40211;
      6'd43: seed = 16'd39746;
      6'd44: seed = 16'd39297;
      6'd45: seed = 16'd38863;
      6'd46: seed = 16'd38443;
      6'd47: seed = 16'd38036;
      6'd48: seed = 16'd37642;
      6'd49: seed = 16'd37260;
      6'd50: seed = 16'd36889;
      6'd51: seed = 16'd36529;
      6'd52: seed = 16'd36179;
      6'd53: seed = 16'd35840;
      6'd54: seed = 16'd35509;
      6'd55: seed = 16'd35188;
      6'd56: seed = 16'd34875;
      6'd57: seed = 16'd34571;
      6'd58: seed = 16'd34274;
      6'd59: seed = 16'd33985;
      6'd60: seed = 16'd33703;
      6'd61: seed = 16'd33427;
      6'd62: seed = 16'd33159;
      6'd63: seed = 16'd32897;
      default: seed = 16'd0;
    endcase
  end

  wire loading = load_valid[2];
  wire [SLOT-1:0] new_slot = {load_positive, load_c, load_mant, 18'd0, 1'b0, seed};

  // issue rounds
  reg        running;
  reg        issuing;
  reg [2:0]  issue_index;
  reg [2:0]  issue_round;
  reg [1:0]  issue_op;
  reg [2:0]  tail;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      issuing <= 1'b0;
      issue_index <= 3'd0;
      issue_round <= 3'd0;
      issue_op <= 2'd0;
      tail <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (loading && !running) begin
        running <= 1'b1;
        issuing <= 1'b1;
        issue_index <= 3'd0;
        issue_round <= 3'd0;
        issue_op <= 2'd0;
      end else if (issuing) begin
        if (issue_index == RING - 1) begin
          issue_index <= 3'd0;
          issue_round <= issue_round + 3'd1;
          if (issue_round == 3'd5) begin
            issue_op <= 2'd3;
          end else begin
            issue_op <= (issue_op == 2'd2) ? 2'd0 : issue_op + 2'd1;
          end
          if (issue_round == 3'd6) begin
            issuing <= 1'b0;
            tail <= 3'd0;
          end
        end else begin
          issue_index <= issue_index + 3'd1;
        end
      end else if (running) begin
        tail <= tail + 3'd1;
        if (tail == 3'd4) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  // op tags
  reg [1:0] op_pipe [1:5];
  reg [5:1] op_valid;

  always @(posedge clk) begin
    op_pipe[1] <= issue_op;
    op_pipe[2] <= op_pipe[1];
    op_pipe[3] <= op_pipe[2];
    op_pipe[4] <= op_pipe[3];
    op_pipe[5] <= op_pipe[4];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 5'd0;
    end else begin
      op_valid <= {op_valid[4:1], issuing};
    end
  end

  // ring
  reg  [SLOT*RING-1:0] ring;
  wire [SLOT-1:0]      first = ring[SLOT-1:0];
  wire [SLOT-1:0]      fifth = ring[5*SLOT +: SLOT];
  wire                 ring_clk;

  wire [16:0] first_y = first[Y_LSB +: 17];
  wire [17:0] first_work = first[WORK_LSB +: 18];
  wire [19:0] first_mant = first[MANT_LSB +: 20];

  assign mul_a = (issue_op == 2'd1) ? {1'd0, first_mant} : {4'd0, first_y};
  assign mul_b = (issue_op == 2'd0) ? {4'd0, first_y} : {3'd0, first_work};

  // t = rhe(y y / 2^16), f = 3 2^16 - rhe(mant t / 2^18), y = rhe(y f / 2^17)
  // and z = rhe(y 80265 / 2^16)
  wire [41:0] product = mul_product;
  wire [37:0] t_sum = product[37:0] + 38'h7fff + {37'd0, product[16]};
  wire [37:0] u_sum = product[37:0] + 38'h1ffff + {37'd0, product[18]};
  wire [37:0] y_sum = product[37:0] + 38'hffff + {37'd0, product[17]};
  wire [17:0] u = u_sum[35:18];
  wire [17:0] f = 18'd196608 - u;

  reg [SLOT-1:0] updated;

  // Every y update also loads the work field with round(sqrt(1.5) 2^16), so the
  // z round reuses the y times work operands and adds no operand mux.
  always @* begin
    updated = fifth;
    if (op_valid[5] && op_pipe[5] == 2'd0) begin
      updated[WORK_LSB +: 18] = t_sum[33:16];
    end else if (op_valid[5] && op_pipe[5] == 2'd1) begin
      updated[WORK_LSB +: 18] = f;
    end else if (op_valid[5] && op_pipe[5] == 2'd2) begin
      updated[Y_LSB +: 17] = y_sum[33:17];
      updated[WORK_LSB +: 18] = 18'd80265;
    end else if (op_valid[5]) begin
      updated[Y_LSB +: 17] = t_sum[32:16];
    end
  end

  wire [SLOT-1:0]      last = ring[(RING-1)*SLOT +: SLOT];
  wire [SLOT-1:0]      enter = loading ? new_slot : ((RING == 6) ? updated : last);
  wire [SLOT*RING-1:0] advanced;

  genvar k;
  generate
    for (k = 1; k < RING; k = k + 1) begin : shift
      if (k == 6) begin : after_update
        assign advanced[k*SLOT +: SLOT] = updated;
      end else begin : plain
        assign advanced[k*SLOT +: SLOT] = ring[(k-1)*SLOT +: SLOT];
      end
    end
  endgenerate

  assign advanced[SLOT-1:0] = enter;

  nce_clkgate u_ring_gate (
    .clk         (clk),
    .enable      (loading || running),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always @(posedge ring_clk) begin
    ring <= advanced;
  end

  // rows in index order
  // Row k rests at position (5 - k) mod RING once the ring stops.
  generate
    for (k = 0; k < B; k = k + 1) begin : rows
      localparam POSITION = (5 + RING - k) % RING;
      assign row_y[17*k +: 17] = ring[POSITION*SLOT + Y_LSB +: 17];
      assign row_c[4*k +: 4] = ring[POSITION*SLOT + C_LSB +: 4];
      assign row_valid[k] = ring[POSITION*SLOT + VALID_BIT];
    end
  endgenerate

endmodule
