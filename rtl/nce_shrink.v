// Shrinkage of the normalized matrix toward mu I. A first pass squares every
// triangle element through the tile multiplier to form F while the divider
// works out mu = rhe(T / B). den = K B F - K T^2 and num = B (B-2) F + B^2 T^2
// are then built bit-serially on one adder, the divider gives rho, and a second
// pass rewrites every element as rhe((w a [+ rho mu]) / 2^16). The threshold
// magnitude tauT is formed from the new trace at the end.
module nce_shrink #(
  parameter B = 4
) (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        start,
  input  wire [20:0] trace,
  input  wire [15:0] threshold,
  output wire [5:0]  rd_addr,
  input  wire [39:0] rd_data,
  output reg         wr_en,
  output reg  [5:0]  wr_addr,
  output reg  [39:0] wr_data,
  output reg  [20:0] mul_a,
  output reg  [20:0] mul_b,
  input  wire [41:0] mul_product,
  output wire        div_load_divisor,
  output wire [50:0] div_denominator,
  output wire        div_start,
  output wire [50:0] div_numerator,
  output wire [4:0]  div_steps,
  input  wire        div_done,
  input  wire [23:0] div_quotient,
  output reg         done,
  output reg  [19:0] tau_t,
  output reg         saturated
);

  localparam K = 25 * B - 2;
  localparam [9:0] DEN_F = K * B;
  localparam [9:0] DEN_T = K;
  localparam [9:0] NUM_F = B * (B - 2);
  localparam [9:0] NUM_T = B * B;

  localparam IDLE     = 4'd0;
  localparam SQUARE   = 4'd1;
  localparam DEN      = 4'd2;
  localparam DEN_WAIT = 4'd3;
  localparam NUM      = 4'd4;
  localparam CHECK    = 4'd5;
  localparam DIVIDE   = 4'd6;
  localparam OFFSET   = 4'd7;
  localparam WRITE    = 4'd8;
  localparam TAU      = 4'd9;

  reg [3:0] state;

  // triangle pass
  // A diagonal entry takes one slot, an off-diagonal entry two (I, then Q).
  reg        gen_active;
  reg [2:0]  gen_p;
  reg [2:0]  gen_q;
  reg        gen_part;
  reg [4:0]  gen_addr;
  wire       gen_diag = (gen_p == gen_q);
  wire       gen_last = (gen_p == B - 1);
  wire       gen_start;

  always @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
      gen_p <= 3'd0;
      gen_q <= 3'd0;
      gen_part <= 1'b0;
      gen_addr <= 5'd0;
    end else if (gen_start) begin
      gen_active <= 1'b1;
      gen_p <= 3'd0;
      gen_q <= 3'd0;
      gen_part <= 1'b0;
      gen_addr <= 5'd0;
    end else if (gen_active) begin
      if (gen_diag || gen_part) begin
        gen_part <= 1'b0;
        gen_addr <= gen_addr + 5'd1;
        if (gen_last) begin
          gen_active <= 1'b0;
        end
        if (gen_q == B - 1) begin
          gen_p <= gen_p + 3'd1;
          gen_q <= gen_p + 3'd1;
        end else begin
          gen_q <= gen_q + 3'd1;
        end
      end else begin
        gen_part <= 1'b1;
      end
    end
  end

  assign rd_addr = {1'b0, gen_addr};

  // slot tags
  reg [7:1] slot_valid;
  reg [7:1] slot_part;
  reg [7:1] slot_diag;
  reg [7:1] slot_last;
  reg [4:0] slot_addr [1:7];

  always @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= 7'd0;
    end else begin
      slot_valid <= {slot_valid[6:1], gen_active};
    end
  end

  always @(posedge clk) begin
    slot_part <= {slot_part[6:1], gen_part};
    slot_diag <= {slot_diag[6:1], gen_diag};
    slot_last <= {slot_last[6:1], gen_active && gen_last};
    slot_addr[1] <= gen_addr;
    slot_addr[2] <= slot_addr[1];
    slot_addr[3] <= slot_addr[2];
    slot_addr[4] <= slot_addr[3];
    slot_addr[5] <= slot_addr[4];
    slot_addr[6] <= slot_addr[5];
    slot_addr[7] <= slot_addr[6];
  end

  // single products T^2, rho mu and THRESHOLD T'
  localparam OP_SQUARE_T = 2'd1;
  localparam OP_OFFSET   = 2'd2;
  localparam OP_TAU      = 2'd3;

  reg  [1:0] op_issue;
  reg  [1:0] op_pipe [1:5];
  reg        op_sent;

  always @(posedge clk) begin
    if (!rst_n) begin
      op_pipe[1] <= 2'd0;
      op_pipe[2] <= 2'd0;
      op_pipe[3] <= 2'd0;
      op_pipe[4] <= 2'd0;
      op_pipe[5] <= 2'd0;
    end else begin
      op_pipe[1] <= op_issue;
      op_pipe[2] <= op_pipe[1];
      op_pipe[3] <= op_pipe[2];
      op_pipe[4] <= op_pipe[3];
      op_pipe[5] <= op_pipe[4];
    end
  end

  always @* begin
    op_issue = 2'd0;
    if (state == IDLE && start) begin
      op_issue = OP_SQUARE_T;
    end else if (state == OFFSET && !op_sent) begin
      op_issue = OP_OFFSET;
    end else if (state == TAU && !op_sent) begin
      op_issue = OP_TAU;
    end
  end

  // F and T^2 stay below 2^40 because the normalized trace is below 2^19 + B
  reg  [39:0] f_sum;
  reg  [39:0] t_square;
  reg  [51:0] horner;
  reg  [3:0]  horner_bit;
  reg         horner_phase;
  reg         den_bad;
  reg  [16:0] rho;
  reg  [19:0] mu;
  reg         mu_ready;
  reg  [36:0] offset;
  reg  [21:0] trace_new;
  wire [16:0] weight = 17'd65536 - rho;

  // multiplier operands
  reg  [19:0] element;

  always @(posedge clk) begin
    element <= slot_part[1] ? rd_data[39:20] : rd_data[19:0];
  end

  wire [20:0] element_wide = {element[19], element};

  always @* begin
    if (op_issue == OP_SQUARE_T) begin
      mul_a = trace;
      mul_b = trace;
    end else if (op_issue == OP_OFFSET) begin
      mul_a = {4'd0, rho};
      mul_b = {1'd0, mu};
    end else if (op_issue == OP_TAU) begin
      mul_a = {5'd0, threshold};
      mul_b = trace_new[20:0];
    end else if (state == WRITE) begin
      mul_a = {4'd0, weight};
      mul_b = element_wide;
    end else begin
      mul_a = element_wide;
      mul_b = element_wide;
    end
  end

  // den and num by Horner's rule
  // Each constant bit takes two cycles, one to double and add F and one to add or
  // subtract T^2.
  wire        den_mode = (state == DEN);
  wire        use_f = den_mode ? DEN_F[horner_bit] : NUM_F[horner_bit];
  wire        use_t = den_mode ? DEN_T[horner_bit] : NUM_T[horner_bit];
  wire        subtract = horner_phase && den_mode;
  wire [51:0] horner_base = horner_phase ? horner : {horner[50:0], 1'b0};
  wire [39:0] horner_term = horner_phase ? (use_t ? t_square : 40'd0) : (use_f ? f_sum : 40'd0);
  wire [51:0] horner_addend = {12'd0, horner_term} ^ {52{subtract}};
  wire [51:0] horner_next = horner_base + horner_addend + {51'd0, subtract};
  wire        horner_end = horner_phase && horner_bit == 4'd0;

  // divider, mu then rho
  assign div_load_divisor = (state == IDLE && start) || (state == DEN_WAIT && mu_ready);
  assign div_denominator = (state == DEN_WAIT) ? horner[50:0] : (51'd1 << 22) * B;
  assign div_start = (state == IDLE && start) || (state == CHECK && !den_bad);
  assign div_numerator = (state == CHECK) ? horner[50:0] : {30'd0, trace};
  assign div_steps = (state == CHECK) ? 5'd18 : 5'd24;

  // write pass
  wire [41:0] product = mul_product;
  reg  [38:0] biased;
  reg         write_valid;
  reg         write_part;
  reg         write_diag;
  reg         write_last;
  reg  [4:0]  write_addr;

  always @(posedge clk) begin
    biased <= {product[37], product[37:0]} + (slot_diag[7] ? {2'd0, offset} : 39'd0);
    write_part <= slot_part[7];
    write_diag <= slot_diag[7];
    write_last <= slot_last[7];
    write_addr <= slot_addr[7];
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= slot_valid[7] && state == WRITE;
    end
  end

  wire [39:0] rounded_sum = {biased[38], biased} + 40'h7fff + {39'd0, biased[16]};
  wire [23:0] rounded = rounded_sum[39:16];
  wire        clamp_high = !rounded[23] && rounded[22:19] != 4'd0;
  wire        clamp_low = rounded[23] && rounded[22:19] != 4'b1111;
  wire [19:0] clamped = clamp_high ? 20'h7ffff : (clamp_low ? 20'h80000 : rounded[19:0]);
  reg  [19:0] held_i;

  always @(posedge clk) begin
    if (write_valid && !write_diag && !write_part) begin
      held_i <= clamped;
    end
    wr_addr <= {1'b0, write_addr};
    wr_data <= write_diag ? {20'd0, clamped} : {clamped, held_i};
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
    end else begin
      wr_en <= write_valid && (write_diag || write_part);
    end
  end

  // tauT within the 20-bit port
  wire [38:0] tau_sum = {product[37], product[37:0]} + 39'h7fff + {38'd0, product[16]};
  wire [22:0] tau_full = tau_sum[38:16];

  // sequence
  assign gen_start = (state == IDLE && start) || (state == OFFSET && op_pipe[5] == OP_OFFSET);

  always @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      done <= 1'b0;
      op_sent <= 1'b0;
      mu_ready <= 1'b0;
      saturated <= 1'b0;
      horner_bit <= 4'd0;
      horner_phase <= 1'b0;
      den_bad <= 1'b0;
    end else begin
      done <= 1'b0;
      if (op_issue != 2'd0) begin
        op_sent <= 1'b1;
      end
      if (div_done && state != DIVIDE) begin
        mu_ready <= 1'b1;
      end
      if (write_valid && (clamp_high || clamp_low)) begin
        saturated <= 1'b1;
      end
      if (state == DEN || state == NUM) begin
        horner_phase <= ~horner_phase;
        if (horner_phase) begin
          horner_bit <= horner_bit - 4'd1;
        end
      end
      case (state)
        IDLE: begin
          if (start) begin
            state <= SQUARE;
            mu_ready <= 1'b0;
            saturated <= 1'b0;
          end
        end
        SQUARE: begin
          if (slot_valid[7] && slot_last[7]) begin
            state <= DEN;
            horner_bit <= 4'd9;
            horner_phase <= 1'b0;
          end
        end
        DEN: begin
          if (horner_end) begin
            state <= DEN_WAIT;
          end
        end
        DEN_WAIT: begin
          if (mu_ready) begin
            state <= NUM;
            den_bad <= horner[51] || horner == 52'd0;
            horner_bit <= 4'd5;
            horner_phase <= 1'b0;
          end
        end
        NUM: begin
          if (horner_end) begin
            state <= CHECK;
          end
        end
        CHECK: begin
          op_sent <= 1'b0;
          if (den_bad) begin
            state <= OFFSET;
          end else begin
            state <= DIVIDE;
          end
        end
        DIVIDE: begin
          if (div_done) begin
            state <= OFFSET;
          end
        end
        OFFSET: begin
          if (op_pipe[5] == OP_OFFSET) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          op_sent <= 1'b0;
          if (write_valid && write_last) begin
            state <= TAU;
          end
        end
        TAU: begin
          if (op_pipe[5] == OP_TAU) begin
            state <= IDLE;
            done <= 1'b1;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // datapath registers of the sequence
  always @(posedge clk) begin
    if (state == IDLE && start) begin
      f_sum <= 40'd0;
    end else if (state == SQUARE && slot_valid[7]) begin
      f_sum <= f_sum + (slot_diag[7] ? {1'd0, product[38:0]} : {product[38:0], 1'b0});
    end

    if (op_pipe[5] == OP_SQUARE_T) begin
      t_square <= product[39:0];
    end

    if ((state == SQUARE && slot_valid[7] && slot_last[7]) || (state == DEN_WAIT && mu_ready)) begin
      horner <= 52'd0;
    end else if (state == DEN || state == NUM) begin
      horner <= horner_next;
    end

    if (div_done && state != DIVIDE) begin
      mu <= div_quotient[19:0];
    end

    if (state == CHECK && den_bad) begin
      rho <= 17'd65536;
    end else if (state == DIVIDE && div_done) begin
      rho <= (div_quotient[23:16] != 8'd0) ? 17'd65536 : div_quotient[16:0];
    end

    if (op_pipe[5] == OP_OFFSET) begin
      offset <= product[36:0];
    end

    if (state == IDLE && start) begin
      trace_new <= 22'd0;
    end else if (write_valid && write_diag) begin
      trace_new <= trace_new + {{2{clamped[19]}}, clamped};
    end

    if (op_pipe[5] == OP_TAU) begin
      if (tau_full[22]) begin
        tau_t <= 20'd0;
      end else if (tau_full[21:20] != 2'd0) begin
        tau_t <= 20'hfffff;
      end else begin
        tau_t <= tau_full[19:0];
      end
    end
  end

endmodule
