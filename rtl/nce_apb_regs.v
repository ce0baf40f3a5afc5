// APB slave in the pclk domain. ID, the shadows and the local STATUS bits answer
// in the first access cycle. Counters and the core fields of STATUS are fetched
// through a held address and data register and a four-phase handshake, with
// PREADY low until the acknowledge is back. CTRL.APPLY copies the shadows into
// a holding set for the core and blocks shadow writes until it is acknowledged.
module nce_apb_regs #(
  parameter B = 4
) (
  input  wire           pclk,
  input  wire           rst_n,
  input  wire           scan_en,
  input  wire [11:0]    apb_paddr,
  input  wire           apb_psel,
  input  wire           apb_penable,
  input  wire           apb_pwrite,
  input  wire [31:0]    apb_pwdata,
  output reg  [31:0]    apb_prdata,
  output reg            apb_pready,
  output reg            apb_pslverr,
  input  wire           core_in_reset,
  output wire           apply_start,
  input  wire           apply_busy,
  input  wire           apply_done,
  output reg            hold_enable,
  output reg  [15:0]    hold_threshold,
  output reg  [2:0]     hold_cap,
  output reg  [6*B-1:0] hold_beam,
  output reg            hold_clear,
  output wire           access_start,
  input  wire           access_done,
  output reg  [2:0]     access_select,
  output reg            access_write,
  output reg  [31:0]    access_wdata,
  input  wire [31:0]    access_rdata
);

  localparam [31:0] ID_VALUE = {16'h4E43, 8'd8, 8'd0} | B;
  localparam [2:0]  SELECT_STATUS = 3'd7;

  reg            shadow_enable;
  reg            shadow_clear;
  reg  [15:0]    shadow_threshold;
  reg  [2:0]     shadow_cap;
  reg  [6*B-1:0] shadow_beam;
  reg            core_reset_seen;
  reg            started;
  reg            waiting;
  reg            waiting_status;
  reg            local_write;
  reg  [31:0]    read_value;
  reg  [31:0]    next_data;
  reg            load_data;
  wire           shadow_clk;
  wire           hold_clk;
  wire           access_clk;

  // decode
  // A transfer is decoded in its first cycle with psel seen by this domain,
  // which is the access phase for a transfer that began during an APB reset.
  wire decode = apb_psel & !started;
  wire complete = apb_psel & apb_penable & apb_pready;
  wire aligned = apb_paddr[1:0] == 2'd0;
  wire [2:0] index = apb_paddr[4:2];
  wire hit_id = apb_paddr == 12'h000;
  wire hit_ctrl = apb_paddr == 12'h004;
  wire hit_status = apb_paddr == 12'h008;
  wire hit_threshold = apb_paddr == 12'h010;
  wire hit_cap = apb_paddr == 12'h014;
  wire hit_beam = (apb_paddr[11:5] == 7'h01) & aligned & (index < B);
  wire hit_counter = (apb_paddr[11:5] == 7'h02) & aligned & (index < 3'd6);
  wire hit_shadow = hit_ctrl | hit_threshold | hit_cap | hit_beam;
  wire mapped = hit_id | hit_shadow | hit_status | hit_counter;
  wire error = !mapped | (apb_pwrite & hit_id) | (apb_pwrite & hit_shadow & apply_busy) | (hit_counter & core_in_reset);
  wire remote = !error & (hit_counter | (hit_status & !apb_pwrite & !core_in_reset));
  wire write_now = complete & local_write;

  wire [47:0] beam_table = {{(48 - 6 * B){1'b0}}, shadow_beam};
  wire [31:0] local_status = {30'd0, core_in_reset, core_reset_seen | core_in_reset};
  wire [2:0]  cap_written = (apb_pwdata[2:0] == 3'd0) ? 3'd1 : (apb_pwdata[2:0] > 3'd5) ? 3'd5 : apb_pwdata[2:0];

  assign access_start = decode & remote;
  assign apply_start = write_now & hit_ctrl & apb_pwdata[1];

  always @(*) begin
    read_value = 32'd0;
    if (hit_id)
      read_value = ID_VALUE;
    if (hit_ctrl)
      read_value = {29'd0, shadow_clear, apply_busy, shadow_enable};
    if (hit_status)
      read_value = local_status;
    if (hit_threshold)
      read_value = {16'd0, shadow_threshold};
    if (hit_cap)
      read_value = {29'd0, shadow_cap};
    if (hit_beam)
      read_value = {26'd0, beam_table[6*index +: 6]};
  end

  // transfer control
  always @(posedge pclk) begin
    if (!rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      started <= 1'b0;
      waiting <= 1'b0;
      waiting_status <= 1'b0;
      local_write <= 1'b0;
    end else if (complete) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      started <= 1'b0;
      local_write <= 1'b0;
    end else if (waiting) begin
      if (access_done) begin
        apb_pready <= 1'b1;
        waiting <= 1'b0;
      end else if (core_in_reset) begin
        apb_pready <= 1'b1;
        apb_pslverr <= !waiting_status;
        waiting <= 1'b0;
      end
    end else if (decode) begin
      started <= 1'b1;
      if (remote) begin
        waiting <= 1'b1;
        waiting_status <= hit_status;
      end else begin
        apb_pready <= 1'b1;
        apb_pslverr <= error;
        local_write <= apb_pwrite & !error;
      end
    end
  end

  // read data
  always @(*) begin
    load_data = 1'b0;
    next_data = 32'd0;
    if (!complete && waiting && access_done) begin
      load_data = 1'b1;
      if (access_write)
        next_data = 32'd0;
      else if (waiting_status)
        next_data = {access_rdata[31:2], local_status[1:0]};
      else
        next_data = access_rdata;
    end else if (!complete && waiting && core_in_reset) begin
      load_data = 1'b1;
      next_data = waiting_status ? local_status : 32'd0;
    end else if (!complete && !waiting && decode && !remote) begin
      load_data = 1'b1;
      next_data = (error | apb_pwrite) ? 32'd0 : read_value;
    end
  end

  always @(posedge pclk) begin
    if (load_data)
      apb_prdata <= next_data;
  end

  // STATUS.CORE_RESET
  always @(posedge pclk) begin
    if (!rst_n)
      core_reset_seen <= 1'b0;
    else if (core_in_reset)
      core_reset_seen <= 1'b1;
    else if (write_now & hit_status & apb_pwdata[0])
      core_reset_seen <= 1'b0;
  end

  // shadows
  nce_clkgate u_shadow_gate (
    .clk         (pclk),
    .enable      (write_now | apply_done | !rst_n),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    if (!rst_n) begin
      shadow_enable <= 1'b0;
      shadow_clear <= 1'b0;
      shadow_threshold <= 16'h0100;
      shadow_cap <= 3'd5;
    end else begin
      if (apply_done)
        shadow_clear <= 1'b0;
      if (write_now & hit_ctrl) begin
        shadow_enable <= apb_pwdata[0];
        shadow_clear <= apb_pwdata[2];
      end
      if (write_now & hit_threshold)
        shadow_threshold <= apb_pwdata[15:0];
      if (write_now & hit_cap)
        shadow_cap <= cap_written;
    end
  end

  integer b;
  always @(posedge shadow_clk) begin
    for (b = 0; b < B; b = b + 1) begin
      if (!rst_n)
        shadow_beam[6*b +: 6] <= b[5:0];
      else if (write_now & hit_beam & (index == b[2:0]))
        shadow_beam[6*b +: 6] <= apb_pwdata[5:0];
    end
  end

  // holding set, taken by the core when the apply fires
  nce_clkgate u_hold_gate (
    .clk         (pclk),
    .enable      (apply_start),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always @(posedge hold_clk) begin
    hold_enable <= apb_pwdata[0];
    hold_clear <= apb_pwdata[2];
    hold_threshold <= shadow_threshold;
    hold_cap <= shadow_cap;
    hold_beam <= shadow_beam;
  end

  // held core access
  nce_clkgate u_access_gate (
    .clk         (pclk),
    .enable      (access_start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_select <= hit_status ? SELECT_STATUS : index;
    access_write <= apb_pwrite;
    access_wdata <= apb_pwdata;
  end

endmodule
