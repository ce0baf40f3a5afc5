`timescale 1ns/1ps

// Self-checking testbench of nce_top against the reference model vectors
module nce_top_tb;

  localparam int B = 4;
  localparam int TILES = 8;
  localparam int BEATS = 768;
  localparam int RECORD_WORDS = 1 + (B * B + 1) / 2;
  localparam int IN_SLOTS = 512 / (12 * B);
  localparam int OUT_RECORDS = 16;
  localparam int SWEEP_ROTATIONS = B * (B - 1) / 2;
  localparam int HELD_RBS = OUT_RECORDS + TILES + IN_SLOTS;

  // vector memories
  localparam int BEAT_MEMORY = 1 << 17;
  localparam int CASE_BEAT_BASE = 1 << 16;
  localparam int EXPECT_MEMORY = 4096;
  localparam int CASE_EXPECT_BASE = 2048;
  localparam int MAX_CASES = 128;
  localparam int JOB_MEMORY = 16 + 2 * 256;
  localparam logic [63:0] EMPTY = 64'hdead_beef_dead_beef;

  // THRESHOLD 0x0100, SWEEP_CAP 5 and BEAM[b] = b, packed as in config.hex
  function automatic logic [63:0] default_config();
    logic [63:0] word;
    word = {45'd0, 3'd5, 16'h0100};
    for (int b = 0; b < B; b++)
      word[24 + 6 * b +: 6] = 6'(b);
    return word;
  endfunction

  localparam logic [63:0] DEFAULT_CONFIG = default_config();

  // sections of tests/cases/bench_jobs.hex
  localparam int WORKLOAD = 0;
  localparam int ROTATION = 1;
  localparam int DEFAULTS = 2;
  localparam int SWITCH = 3;
  localparam int SWITCH_NEW = 4;
  localparam int THRESHOLD_ENDS = 5;
  localparam int CONVERGE = 6;
  localparam int COMMON = 7;
  localparam int SATURATE = 8;
  localparam int IDENTITY = 14;

  // register map
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_THRESHOLD = 12'h010;
  localparam logic [11:0] REG_SWEEP_CAP = 12'h014;
  localparam logic [11:0] REG_BEAM = 12'h020;
  localparam logic [11:0] REG_COUNTER = 12'h040;
  localparam int RB_ACCEPTED = 0;
  localparam int RB_OUTPUT = 1;
  localparam int FRAME_ERRORS = 2;
  localparam int RB_CAPPED = 3;
  localparam int RB_DEGENERATE = 4;
  localparam int RB_SATURATED = 5;
  localparam int COUNTERS = 6;
  localparam logic [31:0] CTRL_ENABLE = 32'h1;
  localparam logic [31:0] CTRL_APPLY = 32'h2;
  localparam logic [31:0] CTRL_CLEAR = 32'h4;
  localparam logic [31:0] ID_VALUE = {16'h4E43, 8'(TILES), 8'(B)};
  localparam logic [31:0] STATUS_USED = 32'h1F1F_FF07;
  localparam logic [31:0] STATUS_CORE = 32'h1F1F_FF04;

  // The core reset checks start RESET_MARGIN cycles after rst_n falls, to leave
  // room for the synchronizer. CROSSING_WAITS bounds a counter access, which
  // holds PREADY 0 for four pclk cycles of its access phase.
  localparam int RESET_MARGIN = 6;
  localparam int CROSSING_WAITS = 12;
  localparam int APB_TIMEOUT = 64;

  // The specification's shortest core reset that the APB domain must see
  localparam real MIN_RESET_NS = 60.0;

  // Inputs change skew_ns after a rising edge and outputs are sampled at the
  // falling edge, so the bench never races the flip-flops of the DUT.
  real period_ns = 0.904;
  real skew_ns = 0.113;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk starts off the clk grid so that the two clocks rarely share an edge
  initial begin
    #1.3;
    forever #5.0 pclk = ~pclk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire m_axis_tvalid;
  wire m_axis_tlast;
  logic m_axis_tready = 1'b0;
  logic [511:0] chest_in = '0;
  wire [511:0] chest_out;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire [16:0] scan_out;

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

  // run control
  string test_name = "workload";
  int errors = 0;
  bit checks_on = 1'b0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0.3f ns, cycle %0d: %s", test_name, $realtime, cycle, message);
    if (errors >= 10) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, errors);
      $finish;
    end
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s with %0d errors", test_name, errors);
    $finish;
  endtask

  // vectors
  logic [63:0] beat_memory [0:BEAT_MEMORY-1];
  logic [63:0] expect_memory [0:EXPECT_MEMORY-1];
  logic [63:0] job_memory [0:JOB_MEMORY-1];
  logic [63:0] case_config [0:MAX_CASES-1];
  logic [63:0] discarded_memory [0:RECORD_WORDS-1];
  bit discarded_loaded = 1'b0;
  int case_count = 0;

  task automatic load_vectors();
    int expect_words;
    int records;
    logic [63:0] references;
    for (int i = 0; i < JOB_MEMORY; i++)
      job_memory[i] = EMPTY;
    for (int i = 0; i < EXPECT_MEMORY; i++)
      expect_memory[i] = EMPTY;
    $readmemh("tests/cases/bench_beats.hex", beat_memory);
    $readmemh("tests/cases/bench_expect.hex", expect_memory);
    $readmemh("tests/cases/bench_jobs.hex", job_memory);
    load_discarded();
    if (job_memory[WORKLOAD] === EMPTY || section_size(WORKLOAD) == 0 || expect_memory[0] === EMPTY) begin
      fail("tests/cases/bench_*.hex are missing, run tb/gen_bench_vectors.py");
      return;
    end

    // The records must be exactly those that the jobs name, in words of this B.
    records = 0;
    for (int job = 0; 17 + 2 * job < JOB_MEMORY && job_memory[17 + 2 * job] !== EMPTY; job++) begin
      references = job_memory[17 + 2 * job];
      if (int'(references[31:16]) >= records)
        records = int'(references[31:16]) + 1;
      if (references[47:32] != 16'hFFFF && int'(references[47:32]) >= records)
        records = int'(references[47:32]) + 1;
      if (job_config(job) >> (24 + 6 * B) != 0)
        fail($sformatf("job %0d has more than %0d beams in its configuration", job, B));
    end
    expect_words = 0;
    while (expect_words < CASE_EXPECT_BASE && expect_memory[expect_words] !== EMPTY)
      expect_words++;
    if (expect_words == CASE_EXPECT_BASE)
      fail("tests/cases/bench_expect.hex does not fit below the official cases");
    else if (expect_words != records * RECORD_WORDS)
      fail($sformatf("tests/cases/bench_*.hex were not written for B = %0d", B));
  endtask

  // A vector set without the placeholder record fails only the runs that expect one
  task automatic load_discarded();
    int handle;
    for (int i = 0; i < RECORD_WORDS; i++)
      discarded_memory[i] = EMPTY;
    handle = $fopen("tests/cases/bench_discarded.hex", "r");
    if (handle == 0)
      return;
    $fclose(handle);
    $readmemh("tests/cases/bench_discarded.hex", discarded_memory);
    discarded_loaded = discarded_memory[RECORD_WORDS - 1] !== EMPTY;
  endtask

  task automatic load_cases();
    for (int i = 0; i < MAX_CASES; i++)
      case_config[i] = EMPTY;
    $readmemh("tests/cases/config.hex", case_config);
    $readmemh("tests/cases/beats.hex", beat_memory, CASE_BEAT_BASE);
    $readmemh("tests/cases/expect.hex", expect_memory, CASE_EXPECT_BASE);
    while (case_count < MAX_CASES && case_config[case_count] !== EMPTY)
      case_count++;
    if (case_count == 0)
      fail("tests/cases/config.hex is missing or empty");
    else if (expect_memory[CASE_EXPECT_BASE + case_count * RECORD_WORDS - 1] === EMPTY
             || expect_memory[CASE_EXPECT_BASE + case_count * RECORD_WORDS] !== EMPTY
             || case_config[0] >> (24 + 6 * B) != 0)
      fail($sformatf("tests/cases/config.hex and expect.hex were not written for B = %0d", B));
  endtask

  function automatic int section_first(input int section);
    return int'(job_memory[section][15:0]);
  endfunction

  function automatic int section_size(input int section);
    return int'(job_memory[section][31:16]);
  endfunction

  function automatic int section_job(input int section, input int index);
    return section_first(section) + index;
  endfunction

  function automatic logic [63:0] job_config(input int job);
    return job_memory[16 + 2 * job];
  endfunction

  // chest bus, random every cycle
  logic [511:0] chest_history [0:2];
  int chest_driven = 0;

  always begin
    @(posedge clk);
    #(skew_ns);
    chest_history[2] = chest_history[1];
    chest_history[1] = chest_history[0];
    for (int i = 0; i < 16; i++)
      chest_in[32 * i +: 32] = $urandom;
    chest_history[0] = chest_in;
    chest_driven++;
  end

  always begin
    @(negedge clk);
    if (chest_driven >= 3 && chest_out !== chest_history[2])
      fail($sformatf("chest_out is not chest_in of two cycles earlier (bits 63:0 %h, expected %h)",
                     chest_out[63:0], chest_history[2][63:0]));
  end

  // core reset state seen by the checkers
  bit core_reset_window = 1'b0;
  bit core_quiet = 1'b0;
  bit stream_disabled = 1'b1;

  // input frames
  typedef struct {
    int base;
    int count;
    bit last;
    int expect_a;
    int expect_b;
  } frame_t;

  typedef struct {
    int expect_a;
    int expect_b;
    int choice;
    int seq;
    bit discarded;
    longint last_beat_cycle;
  } record_t;

  frame_t frames [$];
  frame_t current;
  bit current_valid = 1'b0;
  int beat_index = 0;
  int frames_started = 0;
  int frames_done = 0;
  int valid_gap_percent = 0;
  int stall_cycles = 0;
  int free_slot_stalls = 0;

  // framing model
  int rb_beats = 0;
  bit dropping = 1'b0;
  frame_t rb_frame;
  int rb_first_index = 0;
  int rb_choice = 0;
  int switch_phase = 0;
  int next_seq = 0;
  int rbs_complete = 0;
  int rbs_discarded = 0;
  int rbs_mismatched = 0;

  // expected records and counter mirrors
  record_t expected [$];
  logic [31:0] mirror [0:COUNTERS-1];

  function automatic logic [31:0] saturating(input logic [31:0] value);
    return (value == 32'hFFFF_FFFF) ? value : value + 1;
  endfunction

  task automatic clear_mirrors();
    for (int i = 0; i < COUNTERS; i++)
      mirror[i] = '0;
  endtask

  task automatic push_frame(input int base, input int count, input bit last, input int expect_a, input int expect_b);
    frame_t frame;
    frame.base = base;
    frame.count = count;
    frame.last = last;
    frame.expect_a = expect_a;
    frame.expect_b = expect_b;
    frames.push_back(frame);
  endtask

  task automatic send_job(input int job);
    logic [63:0] references;
    references = job_memory[17 + 2 * job];
    push_frame(int'(references[15:0]) * BEATS, BEATS, 1'b1, int'(references[31:16]) * RECORD_WORDS,
               (references[47:32] == 16'hFFFF) ? -1 : int'(references[47:32]) * RECORD_WORDS);
  endtask

  task automatic send_section(input int section);
    for (int i = 0; i < section_size(section); i++)
      send_job(section_job(section, i));
  endtask

  task automatic send_case(input int number);
    push_frame(CASE_BEAT_BASE + number * BEATS, BEATS, 1'b1, CASE_EXPECT_BASE + number * RECORD_WORDS, -1);
  endtask

  task automatic complete_rb();
    record_t record;
    if (rb_first_index != 0 || rb_frame.count != BEATS || !rb_frame.last || rb_frame.expect_a < 0) begin
      fail("testbench framing error: a complete RB was accepted that has no expected record");
      return;
    end
    record.expect_a = rb_frame.expect_a;
    record.expect_b = rb_frame.expect_b;
    record.choice = rb_choice;
    record.seq = next_seq;
    record.discarded = 1'b0;
    record.last_beat_cycle = cycle;
    expected.push_back(record);
    next_seq = (next_seq + 1) & 16'hFFFF;
    rbs_complete++;
    mirror[RB_ACCEPTED] = saturating(mirror[RB_ACCEPTED]);
  endtask

  task automatic discard_rb();
    record_t record;
    record.expect_a = -1;
    record.expect_b = -1;
    record.choice = 0;
    record.seq = next_seq;
    record.discarded = 1'b1;
    record.last_beat_cycle = cycle;
    expected.push_back(record);
    next_seq = (next_seq + 1) & 16'hFFFF;
    rbs_discarded++;
  endtask

  // An RB ends at tlast or at its 768th beat, in the drop phase too, and every
  // RB that ends takes a sequence number.
  task automatic end_rb(input bit last);
    if (last && rb_beats == BEATS && !dropping)
      complete_rb();
    else
      discard_rb();
    if (last != (rb_beats == BEATS)) begin
      rbs_mismatched++;
      mirror[FRAME_ERRORS] = saturating(mirror[FRAME_ERRORS]);
    end
    dropping = !last;
    rb_beats = 0;
  endtask

  task automatic accept_beat();
    if (rb_beats == 0) begin
      rb_frame = current;
      rb_first_index = beat_index;
      rb_choice = (current.expect_b < 0) ? 0 : switch_phase;
    end
    rb_beats++;
    if (s_axis_tlast || rb_beats == BEATS)
      end_rb(s_axis_tlast);
  endtask

  // residual stream driver
  bit beat_fire;
  bit input_blocked = 1'b0;

  always begin
    @(negedge clk);
    beat_fire = s_axis_tvalid && s_axis_tready;
    if (checks_on && !core_reset_window && !core_quiet && rb_beats > 0 && !s_axis_tready)
      fail($sformatf("s_axis_tready is 0 after beat %0d of an RB", rb_beats));
    if (checks_on && core_quiet && s_axis_tready)
      fail("s_axis_tready is 1 during core reset");
    else if (checks_on && stream_disabled && s_axis_tready)
      fail("s_axis_tready is 1 before an APPLY with ENABLE");
    input_blocked = s_axis_tvalid && !s_axis_tready;
    if (checks_on && input_blocked)
      stall_cycles++;

    // Fewer RBs in the block than input slots leaves a slot free.
    if (checks_on && input_blocked && rb_beats == 0 && !dropping && expected.size() < IN_SLOTS)
      free_slot_stalls++;
    if (beat_fire)
      accept_beat();

    @(posedge clk);
    #(skew_ns);
    if (beat_fire) begin
      beat_index++;
      if (beat_index == current.count) begin
        current_valid = 1'b0;
        frames_done++;
      end
    end
    if (!current_valid && frames.size() > 0) begin
      current = frames.pop_front();
      current_valid = 1'b1;
      beat_index = 0;
      frames_started++;
    end
    if (current_valid && ($urandom_range(99) >= valid_gap_percent || (s_axis_tvalid && !beat_fire))) begin
      s_axis_tvalid = 1'b1;
      s_axis_tdata = beat_memory[current.base + beat_index];
      s_axis_tlast = current.last && beat_index == current.count - 1;
    end else begin
      s_axis_tvalid = 1'b0;
      s_axis_tdata = {$urandom, $urandom};
      s_axis_tlast = $urandom_range(1);
    end
  end

  // whitening output
  localparam int READY_ON = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_OFF = 2;
  localparam int READY_BLOCKED = 3;
  int ready_mode = READY_ON;
  int ready_percent = 100;

  always begin
    @(posedge clk);
    #(skew_ns);
    case (ready_mode)
      READY_ON: m_axis_tready = 1'b1;
      READY_RANDOM: m_axis_tready = $urandom_range(99) < ready_percent;
      READY_BLOCKED: m_axis_tready = input_blocked && $urandom_range(99) < ready_percent;
      default: m_axis_tready = 1'b0;
    endcase
  end

  int word_index = 0;
  bit match_a;
  bit match_b;
  bit reported;
  bit switched = 1'b0;
  logic [63:0] header;
  bit hold_valid = 1'b0;
  logic [63:0] hold_data;
  bit hold_last;
  int records_done = 0;
  longint record_end [$];
  longint first_word_delay = 0;
  longint last_latency = 0;
  longint latency_max = 0;
  logic [63:0] last_header = '0;

  function automatic logic [63:0] expected_word(input int base, input int seq, input int index);
    logic [63:0] word;
    word = expect_memory[base + index];
    if (index == 0)
      word[15:0] = seq[15:0];
    return word;
  endfunction

  function automatic logic [63:0] discarded_word(input int seq, input int index);
    logic [63:0] word;
    word = discarded_memory[index];
    if (index == 0)
      word[15:0] = seq[15:0];
    return word;
  endfunction

  bit discarded_missing_told = 1'b0;

  task automatic take_word();
    record_t record;
    logic [63:0] want_a;
    logic [63:0] want_b;
    if (expected.size() == 0) begin
      fail($sformatf("record word %h with no record expected", m_axis_tdata));
      return;
    end
    record = expected[0];
    if (word_index == 0) begin
      match_a = 1'b1;
      match_b = record.expect_b >= 0;
      reported = 1'b0;
      header = m_axis_tdata;
      first_word_delay = cycle - record.last_beat_cycle;
    end
    if (record.discarded) begin
      if (!discarded_loaded && !discarded_missing_told) begin
        discarded_missing_told = 1'b1;
        fail("a discarded record is expected but tests/cases/bench_discarded.hex is missing, run tb/gen_bench_vectors.py");
      end
      want_a = discarded_word(record.seq, word_index);
    end else begin
      want_a = expected_word(record.expect_a, record.seq, word_index);
    end
    want_b = (record.expect_b >= 0) ? expected_word(record.expect_b, record.seq, word_index) : '0;
    match_a = match_a && m_axis_tdata == want_a;
    match_b = match_b && m_axis_tdata == want_b;
    if (!reported && (record.choice == 0 && !match_a || record.choice == 2 && !match_b || !match_a && !match_b)) begin
      reported = 1'b1;
      fail($sformatf("%srecord seq %0d word %0d is %h, expected %h%s", record.discarded ? "discarded " : "",
                     record.seq, word_index, m_axis_tdata,
                     record.choice == 2 ? want_b : want_a,
                     record.choice == 1 ? $sformatf(" or %h", want_b) : ""));
    end
    if (m_axis_tlast != (word_index == RECORD_WORDS - 1))
      fail($sformatf("m_axis_tlast is %0d on word %0d of record seq %0d", m_axis_tlast, word_index, record.seq));
    word_index++;
    if (word_index == RECORD_WORDS) begin
      if (record.choice == 1 && match_b && !match_a)
        switched = 1'b1;
      if (record.choice == 1 && match_a && !match_b && switched)
        fail($sformatf("record seq %0d uses the old configuration after a record with the new one", record.seq));
      void'(expected.pop_front());
      word_index = 0;
      records_done++;
      last_header = header;
      last_latency = cycle - record.last_beat_cycle;
      if (last_latency > latency_max)
        latency_max = last_latency;
      record_end.push_back(cycle);
      mirror[RB_OUTPUT] = saturating(mirror[RB_OUTPUT]);
      if (!record.discarded && !header[27] && !header[28])
        mirror[RB_CAPPED] = saturating(mirror[RB_CAPPED]);
      if (!record.discarded && header[28])
        mirror[RB_DEGENERATE] = saturating(mirror[RB_DEGENERATE]);
      if (!record.discarded && header[29])
        mirror[RB_SATURATED] = saturating(mirror[RB_SATURATED]);
    end
  endtask

  always begin
    @(negedge clk);
    if (checks_on) begin
      if (core_quiet && m_axis_tvalid)
        fail("m_axis_tvalid is 1 during core reset");
      if (hold_valid && !core_reset_window && !core_quiet
          && !(m_axis_tvalid && m_axis_tdata == hold_data && m_axis_tlast == hold_last))
        fail($sformatf("record word changed under back-pressure: %0d %h %0d, held %h %0d",
                       m_axis_tvalid, m_axis_tdata, m_axis_tlast, hold_data, hold_last));
      if (m_axis_tvalid && m_axis_tready)
        take_word();
      hold_valid = m_axis_tvalid && !m_axis_tready;
      hold_data = m_axis_tdata;
      hold_last = m_axis_tlast;
    end
  end

  // core reset
  task automatic core_reset_flush();
    expected.delete();
    word_index = 0;
    hold_valid = 1'b0;
    rb_beats = 0;
    dropping = 1'b0;
    next_seq = 0;
    clear_mirrors();
    stream_disabled = 1'b1;
  endtask

  task automatic core_reset_pulse(input int low_cycles);
    int quiet_end;
    quiet_end = (low_cycles > 16) ? low_cycles : 16;
    @(posedge clk);
    #(skew_ns);
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    for (int k = 1; k <= quiet_end; k++) begin
      @(posedge clk);
      #(skew_ns);
      if (k == low_cycles)
        rst_n = 1'b1;
      if (k == RESET_MARGIN) begin
        core_reset_flush();
        core_reset_window = 1'b0;
        core_quiet = 1'b1;
      end
    end
    core_quiet = 1'b0;
  endtask

  function automatic int min_reset_cycles();
    return int'($ceil(MIN_RESET_NS / period_ns));
  endfunction

  // Both edges of rst_n are kept 50 ps or more from every clk edge, so that the
  // simulator never orders a reset edge against a clock edge.
  function automatic bit near_clk_edge(input real time_ns);
    real half;
    real since;
    half = period_ns / 2.0;
    since = time_ns - $floor(time_ns / half) * half;
    return since < 0.05 || since > half - 0.05;
  endfunction

  // rst_n low for exactly MIN_RESET_NS, falling offset_ns after a rising edge of pclk
  task automatic core_reset_timed(input real offset_ns);
    real rise;
    @(posedge pclk);
    #(offset_ns);
    while (near_clk_edge($realtime) || near_clk_edge($realtime + MIN_RESET_NS))
      #0.05;
    rst_n = 1'b0;
    core_reset_window = 1'b1;
    rise = $realtime + MIN_RESET_NS;
    repeat (RESET_MARGIN)
      @(posedge clk);
    #(skew_ns);
    core_reset_flush();
    core_reset_window = 1'b0;
    core_quiet = 1'b1;
    #(rise - $realtime);
    rst_n = 1'b1;
    core_quiet = 1'b0;
  endtask

  // APB master
  bit apb_aborted = 1'b0;
  bit apb_trace = $test$plusargs("apb_trace");
  bit allow_waits = 1'b0;

  task automatic apb_align();
    @(posedge pclk);
    #1;
  endtask

  function automatic bit apb_domain(input logic [11:0] address, input bit write);
    if (address == REG_STATUS)
      return write;
    return address == REG_ID || address == REG_CTRL || address == REG_THRESHOLD || address == REG_SWEEP_CAP
           || address >= REG_BEAM && address < REG_BEAM + 4 * B && address[1:0] == 2'b00;
  endfunction

  function automatic string access_name(input bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic bit counter_address(input logic [11:0] address);
    return address >= REG_COUNTER && address < REG_COUNTER + 4 * COUNTERS && address[1:0] == 2'b00;
  endfunction

  task automatic check_response(input bit write, input logic [11:0] address, input logic [31:0] data,
                                input bit error, input int waits);
    if (error && !write && data != 0)
      fail($sformatf("read of 0x%03h ended with PSLVERR and data %h", address, data));
    if (apb_domain(address, write) && waits != 0 && !allow_waits)
      fail($sformatf("access to 0x%03h took %0d wait cycles, expected none", address, waits));
    if (error || write)
      return;
    if (counter_address(address) && !allow_waits && (waits < 1 || waits > CROSSING_WAITS))
      fail($sformatf("counter read at 0x%03h took %0d wait cycles", address, waits));
    case (address)
      REG_ID:
        if (data != ID_VALUE)
          fail($sformatf("ID reads %h, expected %h", data, ID_VALUE));
      REG_CTRL:
        if (data[31:3] != 0)
          fail($sformatf("CTRL reads %h, unlisted bits set", data));
      REG_STATUS: begin
        if ((data & ~STATUS_USED) != 0)
          fail($sformatf("STATUS reads %h, unlisted bits set", data));
        if (data[1] && (data & STATUS_CORE) != 0)
          fail($sformatf("STATUS reads %h during core reset, core fields not 0", data));
        if (!data[1] && !allow_waits && (waits < 1 || waits > CROSSING_WAITS))
          fail($sformatf("STATUS read took %0d wait cycles outside core reset", waits));
      end
      REG_THRESHOLD:
        if (data[31:16] != 0)
          fail($sformatf("THRESHOLD reads %h, unlisted bits set", data));
      REG_SWEEP_CAP:
        if (data[31:3] != 0 || data[2:0] < 1 || data[2:0] > 5)
          fail($sformatf("SWEEP_CAP reads %h", data));
      default:
        if (apb_domain(address, write) && data[31:6] != 0)
          fail($sformatf("BEAM at 0x%03h reads %h, unlisted bits set", address, data));
    endcase
  endtask

  // The accesses run in one server process, so that the access and its checks
  // are compiled once instead of being inlined at every call site.
  localparam int EXPECT_NOTHING = 0;
  localparam int EXPECT_OKAY = 1;
  localparam int EXPECT_VALUE = 2;
  localparam int EXPECT_ERROR = 3;
  bit apb_request = 1'b0;
  bit request_write;
  logic [11:0] request_address;
  logic [31:0] request_wdata;
  int request_expect;
  logic [31:0] request_value;
  string request_what;
  logic [31:0] response_rdata;
  bit response_error;
  int response_waits;

  always begin
    wait (apb_request);
    apb_cycle(request_write, request_address, request_wdata, response_rdata, response_error, response_waits);
    case (request_expect)
      EXPECT_OKAY, EXPECT_VALUE:
        if (response_error)
          fail($sformatf("%s of 0x%03h ended with PSLVERR", access_name(request_write), request_address));
        else if (apb_aborted)
          fail($sformatf("%s of 0x%03h was cut by an APB reset", access_name(request_write), request_address));
        else if (request_expect == EXPECT_VALUE && response_rdata != request_value)
          fail($sformatf("%s: 0x%03h reads %h, expected %h", request_what, request_address, response_rdata,
                         request_value));
      EXPECT_ERROR:
        if (!response_error)
          fail($sformatf("%s: %s of 0x%03h ended without PSLVERR", request_what, access_name(request_write),
                         request_address));
      default: ;
    endcase
    apb_request = 1'b0;
  end

  // Every task below starts and ends 1 ns after a rising edge of pclk.
  task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          input int expectation, input logic [31:0] value, input string what);
    request_write = write;
    request_address = address;
    request_wdata = wdata;
    request_expect = expectation;
    request_value = value;
    request_what = what;
    apb_request = 1'b1;
    wait (!apb_request);
  endtask

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int waits);
    apb_call(write, address, wdata, EXPECT_NOTHING, '0, "");
    rdata = response_rdata;
    error = response_error;
    waits = response_waits;
  endtask

  task automatic apb_cycle(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                           output logic [31:0] rdata, output bit error, output int waits);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom;
    @(posedge pclk);
    #1;
    apb_penable = 1'b1;
    waits = 0;
    apb_aborted = 1'b0;
    forever begin
      @(negedge pclk);
      if (!presetn) begin
        apb_aborted = 1'b1;
        break;
      end
      if (apb_pready)
        break;
      waits++;
      if (waits == APB_TIMEOUT) begin
        fail($sformatf("APB access to 0x%03h never ended", address));
        break;
      end
    end
    rdata = apb_prdata;
    error = apb_pslverr;
    @(posedge pclk);
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwdata = $urandom;
    if (apb_trace)
      $display("apb %0.1f ns %s 0x%03h %h error %0d waits %0d aborted %0d", $realtime, access_name(write),
               address, write ? wdata : rdata, error, waits, apb_aborted);
    if (!apb_aborted)
      check_response(write, address, rdata, error, waits);
  endtask

  task automatic read_reg(input logic [11:0] address, output logic [31:0] data);
    apb_call(1'b0, address, '0, EXPECT_OKAY, '0, "");
    data = response_rdata;
  endtask

  task automatic write_reg(input logic [11:0] address, input logic [31:0] data);
    if (address == REG_CTRL && data[1] && data[0])
      stream_disabled = 1'b0;
    apb_call(1'b1, address, data, EXPECT_OKAY, '0, "");
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] value, input string what);
    apb_call(1'b0, address, '0, EXPECT_VALUE, value, what);
  endtask

  task automatic expect_error(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              input string what);
    apb_call(write, address, wdata, EXPECT_ERROR, '0, what);
  endtask

  function automatic logic [11:0] counter_register(input int index);
    return REG_COUNTER + 12'(4 * index);
  endfunction

  task automatic check_counters(input string what);
    for (int i = 0; i < COUNTERS; i++)
      expect_reg(counter_register(i), mirror[i], $sformatf("%s, counter %0d", what, i));
  endtask

  task automatic check_idle_status(input string what);
    logic [31:0] data;
    read_reg(REG_STATUS, data);
    if (!data[2] || data[15:8] != 0 || data[20:16] != 0 || data[28:24] != 0)
      fail($sformatf("%s: STATUS reads %h, expected an idle block", what, data));
  endtask

  // configuration
  logic [63:0] shadow_config = '1;

  task automatic wait_apply_done();
    logic [31:0] data;
    for (int k = 0; k < 200; k++) begin
      read_reg(REG_CTRL, data);
      if (!data[1])
        return;
    end
    fail("CTRL.APPLY never returned to 0");
  endtask

  task automatic apply(input logic [31:0] control);
    write_reg(REG_CTRL, control | CTRL_APPLY);
    wait_apply_done();
  endtask

  task automatic write_shadows(input logic [63:0] config_word);
    if (shadow_config[15:0] != config_word[15:0])
      write_reg(REG_THRESHOLD, {16'd0, config_word[15:0]});
    if (shadow_config[18:16] != config_word[18:16])
      write_reg(REG_SWEEP_CAP, {29'd0, config_word[18:16]});
    for (int b = 0; b < B; b++)
      if (shadow_config[24 + 6 * b +: 6] != config_word[24 + 6 * b +: 6])
        write_reg(REG_BEAM + 12'(4 * b), {26'd0, config_word[24 + 6 * b +: 6]});
    shadow_config = config_word;
  endtask

  task automatic configure(input logic [63:0] config_word);
    write_shadows(config_word);
    apply(CTRL_ENABLE);
  endtask

  // waits
  task automatic wait_core_ready(input string what);
    logic [31:0] data;
    for (int k = 0; k < 100; k++) begin
      read_reg(REG_STATUS, data);
      if (!data[1])
        return;
    end
    fail($sformatf("%s: CORE_IN_RESET never fell", what));
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_stream(input int limit);
    int waited = 0;
    while (current_valid || frames.size() > 0) begin
      @(posedge clk);
      if (++waited == limit) begin
        fail("the residual stream stalled");
        return;
      end
    end
  endtask

  task automatic wait_records(input int limit);
    int waited = 0;
    while (current_valid || frames.size() > 0 || expected.size() > 0) begin
      @(posedge clk);
      if (++waited == limit) begin
        fail($sformatf("%0d records still expected after %0d cycles", expected.size(), limit));
        return;
      end
    end
  endtask

  task automatic wait_beat(input int frame, input int index);
    int waited = 0;
    while (frames_started < frame || frames_started == frame && current_valid && beat_index < index) begin
      @(posedge clk);
      if (++waited == 100000) begin
        fail("the residual stream stalled");
        return;
      end
    end
  endtask

  // bring-up
  task automatic bring_up();
    clear_mirrors();
    repeat (3) @(posedge pclk);
    checks_on = 1'b1;
    core_quiet = 1'b1;
    @(posedge clk);
    #(skew_ns);
    rst_n = 1'b1;
    core_quiet = 1'b0;
    apb_align();
    presetn = 1'b1;
    repeat (24)
      apb_align();
    wait_core_ready("bring-up");
    shadow_config = DEFAULT_CONFIG;
  endtask

  // workload at cap 5 and threshold 0
  task automatic run_workload();
    int count;
    longint latency_worst;
    longint latency_cap5;
    longint latency_cap1;
    longint interval;
    count = section_size(WORKLOAD);
    configure(job_config(section_job(WORKLOAD, 0)));
    ready_mode = READY_ON;
    latency_max = 0;
    record_end.delete();
    stall_cycles = 0;
    free_slot_stalls = 0;
    send_section(WORKLOAD);
    wait_records(count * 2 * BEATS);
    latency_worst = latency_max;
    if (free_slot_stalls != 0)
      fail($sformatf("the full-rate stream stalled for %0d cycles with an input slot free", free_slot_stalls));
    interval = (record_end[count - 1] - record_end[TILES]) / (count - 1 - TILES);
    apb_align();
    check_counters("after the workload");
    check_idle_status("after the workload");

    // The rotation time is the latency difference of one RB at caps 5 and 1 over
    // its four extra sweeps at threshold 0, so it includes the sweep checks.
    send_job(section_job(ROTATION, 1));
    wait_records(20000);
    latency_cap5 = last_latency;
    apb_align();
    configure(job_config(section_job(ROTATION, 0)));
    send_job(section_job(ROTATION, 0));
    wait_records(20000);
    latency_cap1 = last_latency;
    apb_align();
    check_counters("after the rotation RBs");

    $display("FIGURE rb_interval_cycles %0d", interval);
    $display("FIGURE rb_latency_cycles %0d", latency_worst);
    $display("FIGURE rotation_cycles %0d", (latency_cap5 - latency_cap1 + 2 * SWEEP_ROTATIONS) / (4 * SWEEP_ROTATIONS));
    $display("workload: %0d RBs, %0d stall cycles, latency at cap 5 alone %0d, at cap 1 alone %0d", count, stall_cycles,
             latency_cap5, latency_cap1);
    if (interval > 1000)
      fail($sformatf("RB interval %0d cycles is above 1000", interval));
    if (latency_cap5 > 4800)
      fail($sformatf("latency of a lone RB at cap 5 is %0d cycles, above 4800", latency_cap5));
  endtask

  // official cases, each with its own configuration
  task automatic run_cases();
    int first = 0;
    int count;
    load_cases();
    count = case_count;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));
    if (first + count > case_count)
      count = case_count - first;
    // The output moves only while the input is blocked. The block then stays
    // full and the cases rotate through all eight tiles, where a free-running
    // output would leave nearly all of them to the first three.
    ready_mode = READY_BLOCKED;
    ready_percent = 70;
    valid_gap_percent = 3;
    for (int c = first; c < first + count; c++) begin
      wait_stream(10 * BEATS);
      apb_align();
      if (case_config[c] != shadow_config || c == first)
        configure(case_config[c]);
      send_case(c);
    end
    wait_stream(10 * BEATS);
    ready_mode = READY_RANDOM;
    wait_records(40000);
    apb_align();
    check_counters("after the cases");
    check_idle_status("after the cases");
  endtask

  // configuration and registers
  task automatic run_config();
    logic [31:0] data;
    logic [63:0] old_config;
    logic [63:0] new_config;
    int job;
    int mark;

    // defaults and field widths
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'h0, "CTRL default");
    expect_reg(REG_THRESHOLD, 32'h100, "THRESHOLD default");
    expect_reg(REG_SWEEP_CAP, 32'd5, "SWEEP_CAP default");
    for (int b = 0; b < B; b++)
      expect_reg(REG_BEAM + 12'(4 * b), b, "BEAM default");
    read_reg(REG_STATUS, data);
    if (data[15:1] != 15'h0002 || data[31:16] != 0)
      fail($sformatf("STATUS after bring-up reads %h", data));
    write_reg(REG_THRESHOLD, 32'hFFFF_ABCD);
    expect_reg(REG_THRESHOLD, 32'h0000_ABCD, "THRESHOLD width");
    write_reg(REG_BEAM, 32'hFFFF_FFC5);
    expect_reg(REG_BEAM, 32'h05, "BEAM width");
    write_reg(REG_CTRL, 32'hFFFF_FFF8);
    expect_reg(REG_CTRL, 32'h0, "CTRL unlisted bits");
    write_reg(REG_SWEEP_CAP, 32'd0);
    expect_reg(REG_SWEEP_CAP, 32'd1, "SWEEP_CAP written 0");
    write_reg(REG_SWEEP_CAP, 32'd6);
    expect_reg(REG_SWEEP_CAP, 32'd5, "SWEEP_CAP written 6");
    write_reg(REG_SWEEP_CAP, 32'd2);
    expect_reg(REG_SWEEP_CAP, 32'd2, "SWEEP_CAP written 2");
    write_reg(REG_SWEEP_CAP, 32'd7);
    expect_reg(REG_SWEEP_CAP, 32'd5, "SWEEP_CAP written 7");
    write_reg(REG_SWEEP_CAP, 32'hFFFF_FFFB);
    expect_reg(REG_SWEEP_CAP, 32'd3, "SWEEP_CAP written 0xfffffffb");
    for (int b = B; b < 8; b++) begin
      expect_error(1'b0, REG_BEAM + 12'(4 * b), '0, "BEAM index of B or more");
      expect_error(1'b1, REG_BEAM + 12'(4 * b), 32'h3, "BEAM index of B or more");
    end
    expect_error(1'b1, REG_ID, 32'h1234_5678, "ID write");
    expect_reg(REG_ID, ID_VALUE, "ID after a write");

    // stream stays off until APPLY
    wait_cycles(300);
    apb_align();
    write_reg(REG_THRESHOLD, 32'h100);
    write_reg(REG_SWEEP_CAP, 32'd5);
    write_reg(REG_BEAM, 32'd0);
    apply(CTRL_ENABLE);
    send_section(DEFAULTS);
    wait_records(30000);
    apb_align();

    // ENABLE 0 stops the stream after the RB in progress
    configure(job_config(section_job(COMMON, 0)));
    mark = frames_started;
    send_job(section_job(COMMON, 0));
    send_job(section_job(COMMON, 1));
    wait_beat(mark + 1, 100);
    apb_align();
    apply(32'h0);
    stream_disabled = 1'b1;
    wait_cycles(2 * BEATS);
    if (frames_done != mark + 1 || beat_index != 0)
      fail("the stream went on after an APPLY with ENABLE 0");
    apb_align();
    apply(CTRL_ENABLE);
    wait_records(30000);
    apb_align();

    // threshold ends, then a scaled identity, which has den = 0
    for (int i = 0; i < section_size(THRESHOLD_ENDS) + section_size(IDENTITY); i++) begin
      if (i < section_size(THRESHOLD_ENDS))
        job = section_job(THRESHOLD_ENDS, i);
      else
        job = section_job(IDENTITY, i - section_size(THRESHOLD_ENDS));
      configure(job_config(job));
      send_job(job);
      wait_records(30000);
      apb_align();
    end

    // cap 1
    job = section_job(CONVERGE, 0);
    configure(job_config(job));
    expect_reg(counter_register(RB_CAPPED), mirror[RB_CAPPED], "RB_CAPPED before the converging RB");
    send_job(job);
    wait_records(30000);
    apb_align();
    if (last_header[26:24] != 1 || !last_header[27])
      fail($sformatf("cap 1 RB header %h, expected sweeps 1 and converged 1", last_header));
    check_counters("after the converging RB");

    // APPLY in the middle of a stream
    old_config = job_config(section_job(SWITCH, 0));
    new_config = job_config(section_job(SWITCH_NEW, 0));
    configure(old_config);
    switch_phase = 0;
    switched = 1'b0;
    mark = frames_started;
    stall_cycles = 0;
    send_section(SWITCH);
    wait_beat(mark + 2, 20);
    apb_align();
    write_shadows(new_config);
    switch_phase = 1;
    write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY, "CTRL while APPLY is pending");
    expect_error(1'b1, REG_THRESHOLD, 32'h1234, "THRESHOLD write while APPLY is pending");
    expect_error(1'b1, REG_SWEEP_CAP, 32'd1, "SWEEP_CAP write while APPLY is pending");
    expect_error(1'b1, REG_BEAM + 12'h4, 32'd33, "BEAM write while APPLY is pending");
    expect_error(1'b1, REG_CTRL, CTRL_ENABLE | CTRL_APPLY, "APPLY while APPLY is pending");
    expect_error(1'b1, REG_CTRL, CTRL_CLEAR, "CTRL write while APPLY is pending");
    expect_reg(REG_THRESHOLD, new_config[15:0], "THRESHOLD after refused writes");
    expect_reg(REG_SWEEP_CAP, new_config[18:16], "SWEEP_CAP after refused writes");
    expect_reg(REG_BEAM + 12'h4, new_config[35:30], "BEAM after refused writes");
    wait_apply_done();
    expect_reg(REG_CTRL, CTRL_ENABLE, "CTRL after the APPLY");
    switch_phase = 2;
    send_section(SWITCH_NEW);
    wait_records(40000);
    if (!switched)
      fail("no record of the SWITCH stream used the new configuration");
    if (stall_cycles != 1)
      fail($sformatf("the stream stalled for %0d cycles around the APPLY, expected 1", stall_cycles));
    apb_align();
    check_counters("after the configuration switch");

    // counters clear with the next APPLY
    write_reg(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR);
    expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_CLEAR, "CTRL with CLEAR_COUNTERS held");
    check_counters("CLEAR_COUNTERS without APPLY");
    apply(CTRL_ENABLE | CTRL_CLEAR);
    expect_reg(REG_CTRL, CTRL_ENABLE, "CTRL after the clearing APPLY");
    clear_mirrors();
    check_counters("after CLEAR_COUNTERS");
    check_idle_status("end of the configuration run");
  endtask

  // framing errors and discarded records
  task automatic framing_tally(input int complete, input int discarded, input int mismatched, input string what);
    wait_records(60000);
    apb_align();
    if (rbs_complete != complete || rbs_discarded != discarded || rbs_mismatched != mismatched)
      fail($sformatf("%s: testbench framing model counted %0d complete, %0d discarded and %0d mismatched RBs",
                     what, rbs_complete, rbs_discarded, rbs_mismatched));
    check_counters(what);
  endtask

  task automatic run_framing();
    int base;
    configure(job_config(section_job(COMMON, 0)));
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    valid_gap_percent = 5;
    base = int'(job_memory[17 + 2 * section_job(COMMON, 0)][15:0]) * BEATS;

    // tlast at beat 700 gives one discarded record, and the next RB its own
    send_job(section_job(COMMON, 0));
    push_frame(base, 700, 1'b1, -1, -1);
    send_job(section_job(COMMON, 1));

    // A lost tlast discards that RB and the next, which ends on time.
    push_frame(base + BEATS, BEATS, 1'b0, -1, -1);
    push_frame(base + 2 * BEATS, BEATS, 1'b1, -1, -1);
    send_job(section_job(COMMON, 2));
    framing_tally(3, 3, 2, "after the two examples");

    // short RBs
    push_frame(base, BEATS - 1, 1'b1, -1, -1);
    push_frame(base, 1, 1'b1, -1, -1);
    send_job(section_job(COMMON, 3));

    // drop phase over two RBs, ended by an early tlast
    push_frame(base, BEATS, 1'b0, -1, -1);
    push_frame(base + BEATS, BEATS, 1'b0, -1, -1);
    push_frame(base, 100, 1'b1, -1, -1);
    send_job(section_job(COMMON, 4));

    // drop phase over two RBs, ended by tlast on a 768th beat
    push_frame(base, BEATS, 1'b0, -1, -1);
    push_frame(base + BEATS, BEATS, 1'b0, -1, -1);
    push_frame(base + 2 * BEATS, BEATS, 1'b1, -1, -1);
    send_job(section_job(COMMON, 5));

    // 800 beats without tlast, then one beat with it
    push_frame(base, 800, 1'b0, -1, -1);
    push_frame(base, 1, 1'b1, -1, -1);
    send_job(section_job(COMMON, 6));
    framing_tally(7, 13, 11, "after the drop phases");

    // one-beat RBs back to back, which the output cannot keep up with
    stall_cycles = 0;
    for (int i = 0; i < 48; i++)
      push_frame(base + i, 1, 1'b1, -1, -1);
    send_job(section_job(COMMON, 7));
    send_job(section_job(COMMON, 0));
    framing_tally(9, 61, 59, "after the burst of one-beat RBs");
    $display("framing: the burst of one-beat RBs stalled the input for %0d cycles", stall_cycles);
    check_idle_status("after the framing errors");
  endtask

  // back-pressure, saturation and decoding
  task automatic run_pressure();
    logic [31:0] data;
    int mark;
    int records_mark;
    int waited;
    bit seen;
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_error(1'b0, 12'h00C, '0, "unmapped read");
    expect_error(1'b1, 12'h018, 32'h1, "unmapped write");
    expect_error(1'b0, 12'h01C, '0, "unmapped read");
    expect_error(1'b0, 12'h058, '0, "unmapped read");
    expect_error(1'b1, 12'h05C, 32'h1, "unmapped write");
    expect_error(1'b0, 12'h100, '0, "unmapped read");
    expect_error(1'b0, 12'hFFC, '0, "unmapped read");
    expect_error(1'b0, 12'h041, '0, "unaligned counter read");

    // With the output stalled the block fills the output ring, every tile and
    // every input slot, and then must not start the next RB.
    configure(job_config(section_job(COMMON, 0)));
    ready_mode = READY_OFF;
    mark = frames_done;
    records_mark = records_done;
    for (int i = 0; i < HELD_RBS + 2; i++)
      send_job(section_job(COMMON, i % section_size(COMMON)));
    for (waited = 0; frames_done < mark + HELD_RBS && waited < (HELD_RBS + 8) * BEATS; waited++)
      @(posedge clk);
    wait_cycles(4000);
    apb_align();
    seen = 1'b0;
    for (waited = 0; waited < 100 && !seen; waited++) begin
      read_reg(REG_STATUS, data);
      seen = data[28:24] == OUT_RECORDS && data[15:8] == 8'hFF && data[20:16] == IN_SLOTS && !data[2];
    end
    if (!seen)
      fail($sformatf("STATUS reads %h with the output stalled, expected %0d records, %0d busy tiles and %0d slots",
                     data, OUT_RECORDS, TILES, IN_SLOTS));
    if (frames_done != mark + HELD_RBS || beat_index != 0 || s_axis_tready)
      fail($sformatf("%0d RBs and %0d beats accepted with the output stalled, expected %0d RBs",
                     frames_done - mark, beat_index, HELD_RBS));
    expect_reg(counter_register(RB_ACCEPTED), mirror[RB_ACCEPTED], "RB_ACCEPTED with the output stalled");
    expect_reg(counter_register(RB_OUTPUT), mirror[RB_OUTPUT], "RB_OUTPUT with the output stalled");
    expect_reg(counter_register(RB_CAPPED), mirror[RB_CAPPED] + OUT_RECORDS, "RB_CAPPED with the output ring full");
    wait_cycles(3000);
    if (records_done != records_mark || !m_axis_tvalid)
      fail("the output did not wait for m_axis_tready");
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    wait_records(20000);
    ready_mode = READY_ON;
    apb_align();
    check_counters("after the back-pressure");

    // saturation from 0xfffffffe
    for (int i = 0; i < COUNTERS; i++) begin
      write_reg(counter_register(i), 32'hFFFF_FFFE);
      mirror[i] = 32'hFFFF_FFFE;
    end
    check_counters("after writing 0xfffffffe");
    send_job(section_job(COMMON, 0));
    send_job(section_job(COMMON, 1));
    push_frame(0, 10, 1'b1, -1, -1);
    send_section(SATURATE);
    push_frame(0, 20, 1'b1, -1, -1);
    wait_records(40000);
    apb_align();
    for (int i = 0; i < COUNTERS; i++)
      if (mirror[i] != 32'hFFFF_FFFF)
        fail($sformatf("testbench did not saturate counter %0d", i));
    check_counters("after saturation");
  endtask

  // core reset alone
  task automatic core_reset_recover(input bit apply_first, input string what);
    logic [31:0] data;
    int reads;
    reads = 0;
    do begin
      read_reg(REG_STATUS, data);
      reads++;
    end while (data[1] && reads < 100);
    if (data[1])
      fail($sformatf("%s: CORE_IN_RESET never fell", what));
    if (!data[0])
      fail($sformatf("%s: STATUS reads %h after a core reset, CORE_RESET not set", what, data));
    if (!data[2] || data[15:8] != 0 || data[20:16] != 0 || data[28:24] != 0)
      fail($sformatf("%s: STATUS reads %h after a core reset, expected an idle block", what, data));
    if (apply_first) begin
      write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
      expect_reg(counter_register(RB_ACCEPTED), 32'h0, {what, ", RB_ACCEPTED after the reset"});
    end else begin
      expect_reg(counter_register(RB_ACCEPTED), 32'h0, {what, ", RB_ACCEPTED after the reset"});
      expect_reg(REG_CTRL, CTRL_ENABLE, {what, ", CTRL after the reset"});
      write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    end
    wait_apply_done();
    write_reg(REG_STATUS, 32'hFFFF_FFFE);
    read_reg(REG_STATUS, data);
    if (!data[0])
      fail($sformatf("%s: CORE_RESET cleared by a write of 0 to its bit", what));
    write_reg(REG_STATUS, 32'h1);
    read_reg(REG_STATUS, data);
    if (data[0])
      fail($sformatf("%s: CORE_RESET reads 1 after its W1C write", what));
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    longint delay;
    int mark;
    int waited;
    bit seen;
    logic [63:0] common;
    common = job_config(section_job(COMMON, 0));
    configure(common);
    ready_mode = READY_ON;

    // during dispatch
    mark = frames_started;
    send_job(section_job(COMMON, 0));
    send_job(section_job(COMMON, 1));
    send_job(section_job(COMMON, 2));
    wait_beat(mark + 2, 20);
    core_reset_pulse(min_reset_cycles());
    apb_align();
    core_reset_recover(1'b0, "reset during dispatch");
    for (int b = 0; b < B; b++)
      expect_reg(REG_BEAM + 12'(4 * b), common[24 + 6 * b +: 6], "BEAM kept over a core reset");
    expect_reg(REG_THRESHOLD, common[15:0], "THRESHOLD kept over a core reset");
    send_job(section_job(COMMON, 3));
    wait_records(30000);
    apb_align();
    check_counters("after the reset during dispatch");
    delay = first_word_delay;
    $display("core reset: %0d cycles from the last beat to the first record word", delay);

    // during the record request of a lone RB
    for (int offset = 2; offset <= 5; offset += 3) begin
      send_job(section_job(COMMON, 4));
      wait_stream(2 * BEATS);
      wait_cycles(int'(delay) - offset - 1);
      core_reset_pulse(min_reset_cycles());
      apb_align();
      core_reset_recover(1'b1, $sformatf("reset %0d cycles before a record", offset));
      send_job(section_job(COMMON, 5));
      wait_records(30000);
      apb_align();
      check_counters("after the reset before a record");
    end

    // long reset cutting a record, with a pending APPLY
    ready_mode = READY_ON;
    send_job(section_job(COMMON, 6));
    for (waited = 0; word_index < 3 && waited < 20000; waited++)
      @(negedge clk);
    ready_mode = READY_OFF;
    mark = frames_started;
    send_job(section_job(COMMON, 7));
    wait_beat(mark + 1, 200);
    apb_align();
    write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY, "CTRL with a pending APPLY");
    fork
      core_reset_pulse(500);
    join_none
    seen = 1'b0;
    for (int k = 0; k < 10 && !seen; k++) begin
      read_reg(REG_STATUS, data);
      seen = data[1];
    end
    if (!seen)
      fail("CORE_IN_RESET never read 1 while rst_n was held low");
    if (!data[0])
      fail($sformatf("STATUS reads %h during core reset, CORE_RESET not set", data));
    expect_cut_access(1'b0, counter_register(RB_OUTPUT), "counter read during core reset");
    expect_cut_access(1'b1, counter_register(FRAME_ERRORS), "counter write during core reset");
    expect_cut_access(1'b0, REG_STATUS, "STATUS read during core reset");
    check_status_in_reset("long reset");
    expect_reg(REG_CTRL, CTRL_ENABLE, "CTRL after the pending APPLY met a core reset");
    ready_mode = READY_ON;
    core_reset_recover(1'b0, "long reset");
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    send_job(section_job(COMMON, 0));
    wait_records(30000);
    apb_align();
    check_counters("after the long reset");

    // both resets together
    mark = frames_started;
    send_job(section_job(COMMON, 1));
    wait_beat(mark + 1, 300);
    // This pulse is shorter than the specification's minimum, and nothing below
    // depends on what the APB domain saw of it.
    fork
      core_reset_pulse(2);
    join_none
    apb_align();
    apb_reset_pulse(2);
    first_access_after_apb_reset(1'b0, REG_CTRL, 32'h0, "CTRL read after both resets");
    expect_reg(REG_THRESHOLD, 32'h100, "THRESHOLD after both resets");
    shadow_config = DEFAULT_CONFIG;
    wait_core_ready("both resets");
    wait_cycles(200);
    apb_align();
    apply(CTRL_ENABLE);
    send_section(DEFAULTS);
    wait_records(40000);
    apb_align();
    check_counters("after both resets");
    check_idle_status("end of the core reset run");
  endtask

  // an access while the core is in reset ends at once with PSLVERR
  task automatic expect_cut_access(input bit write, input logic [11:0] address, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(write, address, 32'h55, data, error, waits);
    if (address == REG_STATUS) begin
      if (error || waits != 0 || !data[1])
        fail($sformatf("%s: error %0d, %0d waits, data %h", what, error, waits, data));
    end else if (!error || waits != 0 || data != 0) begin
      fail($sformatf("%s: error %0d, %0d waits, data %h", what, error, waits, data));
    end
  endtask

  task automatic check_status_in_reset(input string what);
    logic [31:0] data;
    bit error;
    int waits;
    apb_access(1'b0, REG_STATUS, '0, data, error, waits);
    if (error || waits != 0 || data[1:0] != 2'b11 || (data & STATUS_CORE) != 0)
      fail($sformatf("%s: STATUS read during core reset gave error %0d, %0d waits, data %h", what, error, waits, data));
    apb_access(1'b1, REG_STATUS, 32'h1, data, error, waits);
    if (error)
      fail($sformatf("%s: STATUS write during core reset ended with PSLVERR", what));
    apb_access(1'b0, REG_STATUS, '0, data, error, waits);
    if (error || data[1:0] != 2'b11)
      fail($sformatf("%s: STATUS reads %h after a write of 1 during core reset, expected CORE_RESET 1", what, data));
  endtask

  // the shortest core reset, at several phases of pclk, with an APPLY pending
  task automatic run_reset_width();
    localparam int PHASES = 6;
    logic [31:0] data;
    bit error;
    int waits;
    int cut;
    int mark;
    bit served;
    real offset;
    logic [63:0] common;
    common = job_config(section_job(COMMON, 0));
    configure(common);
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    for (int phase = 0; phase < PHASES; phase++) begin
      offset = (phase + 0.5) * 10.0 / PHASES;
      mark = frames_started;
      send_job(section_job(COMMON, (2 * phase) % 8));
      send_job(section_job(COMMON, (2 * phase + 1) % 8));
      wait_beat(mark + 2, 40);
      apb_align();
      write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
      expect_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY, "CTRL with an APPLY pending in an RB");
      fork
        core_reset_timed(offset);
      join_none
      wait (!rst_n);
      repeat (4 + (phase / 2) % 2)
        apb_align();

      // Counter accesses follow back to back, so the first one after
      // CORE_IN_RESET falls starts in its first or second pclk cycle. The extra
      // pclk cycle in every other pair of phases gives both cases.
      cut = 0;
      served = 1'b0;
      for (int k = 0; k < 40 && !served; k++) begin
        if (phase % 2 == 0)
          apb_access(1'b0, counter_register(RB_ACCEPTED), '0, data, error, waits);
        else
          apb_access(1'b1, counter_register(RB_SATURATED), 32'h100 + k, data, error, waits);
        if (error) begin
          cut++;
          if (waits != 0 || data != 0)
            fail($sformatf("phase %0d: counter access in core reset took %0d waits, data %h", phase, waits, data));
        end else begin
          served = 1'b1;
          if (phase % 2 == 0 && data != 0)
            fail($sformatf("phase %0d: RB_ACCEPTED reads %h right after the core reset", phase, data));
          if (phase % 2 == 1)
            mirror[RB_SATURATED] = 32'h100 + k;
        end
      end
      if (!served)
        fail($sformatf("phase %0d: counter accesses still end with PSLVERR after the core reset", phase));
      if (rst_n == 1'b0)
        fail($sformatf("phase %0d: a counter access was served while rst_n was low", phase));
      read_reg(REG_STATUS, data);
      if (data[1:0] != 2'b01)
        fail($sformatf("phase %0d: STATUS reads %h after a %0.0f ns core reset, expected CORE_RESET 1", phase, data,
                       MIN_RESET_NS));
      expect_reg(REG_CTRL, CTRL_ENABLE, $sformatf("phase %0d: CTRL after the reset cancelled the APPLY", phase));
      expect_reg(counter_register(RB_ACCEPTED), 32'h0, $sformatf("phase %0d: RB_ACCEPTED after the reset", phase));

      // the stream waits for a new APPLY, then resumes with the kept shadows
      wait_cycles(300);
      apb_align();
      if (frames_started != mark + 2 || beat_index == 0 || !current_valid)
        fail($sformatf("phase %0d: the reset did not come in the middle of an RB", phase));
      $display("reset_width: phase %0.2f ns, %0d accesses cut, reset at beat %0d", offset, cut, beat_index);
      expect_reg(counter_register(RB_ACCEPTED), 32'h0, $sformatf("phase %0d: RB_ACCEPTED before the APPLY", phase));
      write_reg(REG_STATUS, 32'h1);
      expect_reg(REG_STATUS, 32'h4, $sformatf("phase %0d: STATUS after the W1C write", phase));
      write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
      wait_apply_done();
      send_job(section_job(COMMON, (2 * phase + 2) % 8));
      wait_records(30000);
      apb_align();
      check_counters($sformatf("phase %0d: after the stream resumed", phase));
    end
    check_idle_status("end of the reset width run");
  endtask

  // APB reset alone
  task automatic apb_reset_pulse(input int low_cycles);
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    for (int k = 0; k < low_cycles; k++) begin
      @(negedge pclk);
      if (k > 0 && apb_pready)
        fail("apb_pready is 1 during the APB reset");
      @(posedge pclk);
      #1;
    end
    presetn = 1'b1;
  endtask

  task automatic first_access_after_apb_reset(input bit write, input logic [11:0] address,
                                             input logic [31:0] value, input string what);
    logic [31:0] data;
    bit error;
    int waits;
    allow_waits = 1'b1;
    apb_access(write, address, value, data, error, waits);
    allow_waits = 1'b0;
    if (error)
      fail($sformatf("%s: the first access after the APB reset ended with PSLVERR", what));
    if (apb_aborted)
      fail($sformatf("%s: the first access after the APB reset was cut", what));
    if (waits < 12)
      fail($sformatf("%s: apb_pready rose %0d cycles into the first access, inside the APB reset", what, waits));
    if (!write && data != value)
      fail($sformatf("%s: the first access read %h, expected %h", what, data, value));
  endtask

  task automatic run_apb_reset();
    logic [31:0] data;
    bit error;
    int waits;
    logic [63:0] common;
    logic [63:0] old_config;
    logic [63:0] new_config;
    int mark;
    common = job_config(section_job(COMMON, 0));
    configure(common);
    ready_mode = READY_ON;

    // CORE_RESET set first, then cleared by presetn
    core_reset_pulse(min_reset_cycles());
    apb_align();
    core_reset_recover(1'b1, "core reset before the APB reset");
    core_reset_pulse(min_reset_cycles());
    apb_align();
    wait_core_ready("second core reset");
    write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    wait_apply_done();

    // in the middle of traffic
    mark = frames_started;
    for (int i = 0; i < 4; i++)
      send_job(section_job(COMMON, i));
    wait_beat(mark + 2, 300);
    apb_align();
    apb_reset_pulse(2);
    first_access_after_apb_reset(1'b0, REG_THRESHOLD, 32'h100, "THRESHOLD read");
    read_reg(REG_STATUS, data);
    if (data[0])
      fail($sformatf("STATUS reads %h after the APB reset, CORE_RESET not cleared", data));
    expect_reg(REG_CTRL, 32'h0, "CTRL after the APB reset");
    expect_reg(REG_SWEEP_CAP, 32'd5, "SWEEP_CAP after the APB reset");
    for (int b = 0; b < B; b++)
      expect_reg(REG_BEAM + 12'(4 * b), b, "BEAM after the APB reset");
    wait_records(40000);
    apb_align();
    check_counters("after the APB reset in traffic");

    // during a pending APPLY
    old_config = job_config(section_job(SWITCH, 0));
    new_config = job_config(section_job(SWITCH_NEW, 0));
    shadow_config = '1;
    configure(old_config);
    switch_phase = 0;
    switched = 1'b0;
    mark = frames_started;
    send_section(SWITCH);
    wait_beat(mark + 1, 100);
    apb_align();
    write_shadows(new_config);
    switch_phase = 1;
    write_reg(REG_CTRL, CTRL_ENABLE | CTRL_APPLY);
    apb_reset_pulse(2);
    first_access_after_apb_reset(1'b1, REG_CTRL, 32'h0, "CTRL write");
    expect_reg(REG_CTRL, 32'h0, "CTRL after an APB reset met a pending APPLY");
    shadow_config = DEFAULT_CONFIG;
    wait_stream(10 * BEATS);
    apb_align();
    configure(new_config);
    switch_phase = 2;
    send_section(SWITCH_NEW);
    wait_records(40000);
    apb_align();
    check_counters("after the APB reset during APPLY");

    // during a counter write
    fork
      apb_access(1'b1, counter_register(RB_ACCEPTED), 32'h0000_1234, data, error, waits);
      begin
        apb_align();
        apb_align();
        apb_reset_pulse(2);
      end
    join
    first_access_after_apb_reset(1'b0, counter_register(RB_OUTPUT), mirror[RB_OUTPUT], "RB_OUTPUT read");
    read_reg(counter_register(RB_ACCEPTED), data);
    if (data != 32'h1234 && data != mirror[RB_ACCEPTED])
      fail($sformatf("RB_ACCEPTED reads %h after an APB reset met its write, expected 1234 or %h",
                     data, mirror[RB_ACCEPTED]));
    mirror[RB_ACCEPTED] = data;
    shadow_config = DEFAULT_CONFIG;
    configure(common);
    send_job(section_job(COMMON, 4));
    wait_records(30000);
    apb_align();
    check_counters("end of the APB reset run");
  endtask

  // watchdog
  initial begin
    real limit_us;
    limit_us = 300.0;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  // Each run has its own process, which keeps every coroutine small for the C++ compiler.
  bit started = 1'b0;

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    load_vectors();
    if (test_name != "workload" && test_name != "cases" && test_name != "config" && test_name != "framing"
        && test_name != "pressure" && test_name != "core_reset" && test_name != "apb_reset"
        && test_name != "reset_width") begin
      fail("unknown test");
      finish_run();
    end
    bring_up();
    started = 1'b1;
  end

  task automatic end_run();
    wait_cycles(20);
    finish_run();
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      run_workload();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "cases") begin
      run_cases();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      run_config();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "framing") begin
      run_framing();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "pressure") begin
      run_pressure();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      run_core_reset();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "apb_reset") begin
      run_apb_reset();
      end_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_width") begin
      run_reset_width();
      end_run();
    end
  end

endmodule
