`timescale 1ns/1ps

// Self-checking testbench of one nce_tile against the reference model vectors
module nce_tile_tb;

  localparam int B = 4;
  localparam int RECORD_WORDS = 1 + (B * B + 1) / 2;
  localparam int DISPATCH_WORDS = 1 + 12 * B;
  localparam int CREDITS = 4;

  // vector memories
  localparam int DISPATCH_MEMORY = 1 << 14;
  localparam int CASE_DISPATCH_BASE = 1 << 13;
  localparam int EXPECT_MEMORY = 4096;
  localparam int CASE_EXPECT_BASE = 2048;
  localparam int JOB_MEMORY = 16 + 2 * 256;
  localparam logic [63:0] EMPTY = 64'hdead_beef_dead_beef;

  // sections of tests/cases/bench_jobs.hex
  localparam int WORKLOAD = 0;
  localparam int COMMON = 7;
  localparam int SATURATE = 8;
  localparam int TILE_CAP = 9;
  localparam int IDENTITY = 14;

  // handshake slack of the registered tile boundary
  localparam int IDLE_SLACK = 4;
  localparam int GRANT_LATENCY = 16;

  // Inputs change skew_ns after a rising edge and outputs are sampled at the
  // falling edge, so the bench never races the flip-flops of the tile.
  real period_ns = 0.904;
  real skew_ns = 0.113;
  logic clk = 1'b0;
  longint cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    skew_ns = period_ns / 8.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic rst_n = 1'b0;
  logic disp_valid = 1'b0;
  logic [63:0] disp_data = '0;
  logic disp_last = 1'b0;
  wire disp_credit;
  wire res_req;
  logic res_grant = 1'b0;
  wire res_valid;
  wire [63:0] res_data;
  wire res_last;
  wire st_idle;
  wire [3:0] scan_out;

  nce_tile dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'd0),
    .scan_out    (scan_out),
    .disp_valid  (disp_valid),
    .disp_data   (disp_data),
    .disp_last   (disp_last),
    .disp_credit (disp_credit),
    .res_req     (res_req),
    .res_grant   (res_grant),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_last    (res_last),
    .st_idle     (st_idle)
  );

  // run control
  string test_name = "cases";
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
  logic [63:0] dispatch_memory [0:DISPATCH_MEMORY-1];
  logic [63:0] expect_memory [0:EXPECT_MEMORY-1];
  logic [63:0] job_memory [0:JOB_MEMORY-1];
  int case_count = 0;

  task automatic load_vectors();
    int expect_words;
    int dispatch_words;
    for (int i = 0; i < JOB_MEMORY; i++)
      job_memory[i] = EMPTY;
    for (int i = 0; i < EXPECT_MEMORY; i++)
      expect_memory[i] = EMPTY;
    for (int i = 0; i < DISPATCH_MEMORY; i++)
      dispatch_memory[i] = EMPTY;

    // bench vectors
    $readmemh("tests/cases/bench_dispatch.hex", dispatch_memory);
    $readmemh("tests/cases/bench_expect.hex", expect_memory);
    $readmemh("tests/cases/bench_jobs.hex", job_memory);
    expect_words = 0;
    while (expect_words < CASE_EXPECT_BASE && expect_memory[expect_words] !== EMPTY)
      expect_words++;
    dispatch_words = 0;
    while (dispatch_words < CASE_DISPATCH_BASE && dispatch_memory[dispatch_words] !== EMPTY)
      dispatch_words++;
    if (job_memory[WORKLOAD] === EMPTY || expect_words == 0 || dispatch_words == 0)
      fail("tests/cases/bench_*.hex are missing, run tb/gen_bench_vectors.py");
    else if (expect_words == CASE_EXPECT_BASE || dispatch_words == CASE_DISPATCH_BASE)
      fail("tests/cases/bench_*.hex do not fit below the official cases");
    else if (expect_words % RECORD_WORDS != 0 || dispatch_words != expect_words / RECORD_WORDS * DISPATCH_WORDS)
      fail($sformatf("tests/cases/bench_*.hex were not written for B = %0d", B));

    // official cases
    $readmemh("tests/cases/dispatch.hex", dispatch_memory, CASE_DISPATCH_BASE);
    $readmemh("tests/cases/expect.hex", expect_memory, CASE_EXPECT_BASE);
    expect_words = 0;
    while (CASE_EXPECT_BASE + expect_words < EXPECT_MEMORY && expect_memory[CASE_EXPECT_BASE + expect_words] !== EMPTY)
      expect_words++;
    dispatch_words = 0;
    while (CASE_DISPATCH_BASE + dispatch_words < DISPATCH_MEMORY
           && dispatch_memory[CASE_DISPATCH_BASE + dispatch_words] !== EMPTY)
      dispatch_words++;
    case_count = expect_words / RECORD_WORDS;
    if (case_count == 0 || dispatch_words == 0)
      fail("tests/cases/expect.hex or dispatch.hex is missing");
    else if (expect_words % RECORD_WORDS != 0 || dispatch_words != case_count * DISPATCH_WORDS)
      fail($sformatf("tests/cases/expect.hex and dispatch.hex were not written for B = %0d", B));
  endtask

  function automatic int section_first(input int section);
    return int'(job_memory[section][15:0]);
  endfunction

  function automatic int section_size(input int section);
    return int'(job_memory[section][31:16]);
  endfunction

  // RBs to send
  typedef struct {
    int dispatch_base;
    int expect_base;
    int seq;
  } rb_t;

  rb_t queue [$];
  rb_t sent [$];
  int next_seq = 0;
  int rbs_done = 0;

  task automatic push_rb(input int dispatch_base, input int expect_base);
    rb_t rb;
    rb.dispatch_base = dispatch_base;
    rb.expect_base = expect_base;
    rb.seq = next_seq;
    next_seq = (next_seq + 1) & 16'hFFFF;
    queue.push_back(rb);
  endtask

  task automatic push_job(input int job);
    int record;
    record = int'(job_memory[17 + 2 * job][31:16]);
    push_rb(record * DISPATCH_WORDS, record * RECORD_WORDS);
  endtask

  task automatic push_section(input int section);
    for (int i = 0; i < section_size(section); i++)
      push_job(section_first(section) + i);
  endtask

  task automatic push_case(input int number);
    push_rb(CASE_DISPATCH_BASE + number * DISPATCH_WORDS, CASE_EXPECT_BASE + number * RECORD_WORDS);
  endtask

  // timing knobs
  int word_gap_percent = 0;
  int rb_gap_max = 0;
  int grant_delay_min = 0;
  int grant_delay_max = 0;

  // dispatch with credits
  int credits = CREDITS;
  bit sending = 1'b0;
  bit holding = 1'b0;
  bit record_done = 1'b1;
  rb_t active;
  int word_index = 0;
  int rb_gap = 0;
  longint first_word_cycle = 0;
  longint idle_deadline = 0;
  bit in_reset = 1'b1;

  function automatic logic [63:0] dispatch_word(input rb_t rb, input int index);
    logic [63:0] word;
    word = dispatch_memory[rb.dispatch_base + index];
    if (index == 0)
      word[15:0] = rb.seq[15:0];
    return word;
  endfunction

  always begin
    @(negedge clk);
    if (checks_on && !in_reset) begin
      if (disp_credit) begin
        credits++;
        if (credits > CREDITS)
          fail($sformatf("disp_credit gave back more than %0d credits", CREDITS));
      end
      if (holding && cycle >= first_word_cycle + IDLE_SLACK && st_idle)
        fail("st_idle is 1 while the tile holds an RB or a record");
      if (!holding && idle_deadline != 0 && cycle >= idle_deadline && !st_idle)
        fail("st_idle is still 0 after the record was sent");
    end

    @(posedge clk);
    #(skew_ns);
    disp_valid = 1'b0;
    disp_last = 1'b0;
    disp_data = {$urandom, $urandom};
    if (in_reset) begin
      credits = CREDITS;
      sending = 1'b0;
    end else if (sending) begin
      if (credits > 0 && $urandom_range(99) >= word_gap_percent) begin
        disp_valid = 1'b1;
        disp_data = dispatch_word(active, word_index);
        disp_last = word_index == DISPATCH_WORDS - 1;
        credits--;
        word_index++;
        if (word_index == DISPATCH_WORDS)
          sending = 1'b0;
      end
    end else if (!holding && record_done && queue.size() > 0 && st_idle) begin
      if (rb_gap > 0) begin
        rb_gap--;
      end else begin
        active = queue.pop_front();
        sent.push_back(active);
        sending = 1'b1;
        holding = 1'b1;
        record_done = 1'b0;
        idle_deadline = 0;
        first_word_cycle = cycle;
        disp_valid = 1'b1;
        disp_data = dispatch_word(active, 0);
        credits--;
        word_index = 1;
        rb_gap = $urandom_range(rb_gap_max);
      end
    end
  end

  // records
  localparam int WAIT_REQUEST = 0;
  localparam int WAIT_GRANT = 1;
  localparam int WAIT_WORD = 2;
  localparam int RECEIVE = 3;
  int state = WAIT_REQUEST;
  int grant_wait = 0;
  int record_index = 0;
  int since_grant = 0;
  bit reported = 1'b0;
  logic [63:0] last_header = '0;
  longint last_busy_cycles = 0;

  task automatic take_record_word();
    rb_t rb;
    logic [63:0] want;
    rb = sent[0];
    want = expect_memory[rb.expect_base + record_index];
    if (record_index == 0) begin
      want[15:0] = rb.seq[15:0];
      reported = 1'b0;
      last_header = res_data;
    end
    if (!reported && res_data != want) begin
      reported = 1'b1;
      fail($sformatf("record seq %0d word %0d is %h, expected %h", rb.seq, record_index, res_data, want));
    end
    if (res_last != (record_index == RECORD_WORDS - 1))
      fail($sformatf("res_last is %0d on word %0d of record seq %0d", res_last, record_index, rb.seq));
    record_index++;
    if (record_index == RECORD_WORDS) begin
      void'(sent.pop_front());
      if (credits != CREDITS)
        fail($sformatf("%0d credits held after the record, expected %0d", credits, CREDITS));
      rbs_done++;
      holding = 1'b0;
      record_done = 1'b1;
      idle_deadline = cycle + IDLE_SLACK;
      state = WAIT_REQUEST;
    end
  endtask

  always begin
    @(negedge clk);
    if (checks_on && !in_reset) begin
      if (!res_valid && res_data != 0)
        fail($sformatf("res_data is %h while res_valid is 0", res_data));
      if (res_valid && res_req)
        fail("res_req is 1 while a record word is sent");
      if (res_valid && state != WAIT_WORD && state != RECEIVE)
        fail("res_valid without a grant");
      if (res_req && sent.size() == 0)
        fail("res_req with no RB sent");
      case (state)
        WAIT_REQUEST:
          if (res_req && sent.size() > 0) begin
            last_busy_cycles = cycle - first_word_cycle;
            grant_wait = grant_delay_min + $urandom_range(grant_delay_max - grant_delay_min);
            state = WAIT_GRANT;
          end
        WAIT_GRANT:
          if (!res_req)
            fail("res_req fell before the grant");
        WAIT_WORD: begin
          since_grant++;
          if (res_valid) begin
            state = RECEIVE;
            record_index = 0;
            take_record_word();
          end else if (since_grant > GRANT_LATENCY) begin
            fail("no record word after the grant");
            state = WAIT_REQUEST;
          end
        end
        default:
          if (res_valid)
            take_record_word();
          else
            fail($sformatf("res_valid fell after word %0d of the record", record_index));
      endcase
    end

    @(posedge clk);
    #(skew_ns);
    res_grant = 1'b0;
    if (!in_reset && state == WAIT_GRANT) begin
      if (grant_wait == 0) begin
        res_grant = 1'b1;
        since_grant = 0;
        state = WAIT_WORD;
      end else begin
        grant_wait--;
      end
    end
  end

  // synchronous reset, bench state follows it
  task automatic tile_reset(input int low_cycles);
    @(posedge clk);
    #(skew_ns);
    rst_n = 1'b0;
    in_reset = 1'b1;
    repeat (low_cycles) @(posedge clk);
    #(skew_ns);
    rst_n = 1'b1;
    @(negedge clk);
    if (checks_on && (res_valid || res_req || disp_credit))
      fail("res_valid, res_req or disp_credit is 1 right after reset");
    @(posedge clk);
    #(skew_ns);
    queue.delete();
    sent.delete();
    sending = 1'b0;
    holding = 1'b0;
    record_done = 1'b1;
    state = WAIT_REQUEST;
    credits = CREDITS;
    idle_deadline = cycle + IDLE_SLACK;
    in_reset = 1'b0;
  endtask

  task automatic wait_idle(input int limit);
    int waited = 0;
    while (queue.size() > 0 || holding) begin
      @(posedge clk);
      if (++waited == limit) begin
        fail($sformatf("%0d RBs still pending after %0d cycles", queue.size() + sent.size(), limit));
        return;
      end
    end
    repeat (IDLE_SLACK + 1) @(posedge clk);
  endtask

  task automatic wait_for(input int wanted_state, input int limit);
    int waited = 0;
    while (state != wanted_state) begin
      @(posedge clk);
      if (++waited == limit) begin
        fail("the tile never reached the point of the reset");
        return;
      end
    end
  endtask

  // runs
  task automatic run_cases();
    int first = 0;
    int count;
    count = case_count;
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("count=%d", count));
    if (first + count > case_count)
      count = case_count - first;
    word_gap_percent = 20;
    rb_gap_max = 10;
    grant_delay_max = 20;
    for (int c = first; c < first + count; c++)
      push_case(c);
    wait_idle(count * 10000);
    $display("cases: %0d RBs", rbs_done);
  endtask

  task automatic run_cap();
    int cap = 5;
    int first;
    void'($value$plusargs("cap=%d", cap));
    if (cap < 1 || cap > 5) begin
      fail("cap must be 1 to 5");
      return;
    end
    first = section_first(TILE_CAP + cap - 1);
    word_gap_percent = 10;
    rb_gap_max = 3;
    grant_delay_max = 40;
    for (int i = 0; i < section_size(TILE_CAP + cap - 1); i++) begin
      push_job(first + i);
      wait_idle(20000);
      $display("cap %0d RB %0d: header %h, %0d cycles from the first dispatch word to res_req",
               cap, i, last_header, last_busy_cycles);
    end
  endtask

  task automatic run_bench();
    word_gap_percent = 5;
    rb_gap_max = 2;
    grant_delay_max = 3;
    for (int section = 0; section < 16; section++)
      push_section(section);
    wait_idle(1000000);
    $display("bench: %0d RBs", rbs_done);
  endtask

  task automatic run_back_to_back();
    for (int i = 0; i < section_size(COMMON); i++)
      push_job(section_first(COMMON) + i);
    push_section(SATURATE);
    push_section(IDENTITY);
    for (int i = 0; i < 6; i++)
      push_job(section_first(WORKLOAD) + i);
    wait_idle(200000);
    $display("back to back: %0d RBs", rbs_done);
  endtask

  task automatic run_reset();
    int first;
    first = section_first(COMMON);
    word_gap_percent = 10;
    grant_delay_max = 5;

    // during dispatch
    push_job(first);
    while (!sending || word_index < 20)
      @(posedge clk);
    tile_reset(2);
    push_job(first + 1);
    wait_idle(20000);

    // during the sweeps
    push_job(first + 2);
    while (sending || !holding)
      @(posedge clk);
    repeat (150) @(posedge clk);
    tile_reset(3);
    push_job(first + 3);
    wait_idle(20000);

    // while the record is requested
    grant_delay_min = 500;
    grant_delay_max = 500;
    push_job(first + 4);
    wait_for(WAIT_GRANT, 20000);
    repeat (20) @(posedge clk);
    tile_reset(2);
    grant_delay_min = 0;
    grant_delay_max = 5;
    push_job(first + 5);
    wait_idle(20000);

    // while the record is sent
    push_job(first + 6);
    wait_for(RECEIVE, 20000);
    repeat (4) @(posedge clk);
    tile_reset(2);
    push_job(first + 7);
    push_job(section_first(SATURATE));
    wait_idle(40000);
    if (rbs_done != 5)
      fail($sformatf("%0d records arrived, expected 5", rbs_done));
  endtask

  // watchdog, scaled with the rotations of a sweep
  initial begin
    real limit_us;
    limit_us = 25.0 * B * B;
    void'($value$plusargs("watchdog_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail("watchdog expired");
    finish_run();
  end

  initial begin
    int seed;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    next_seq = $urandom_range(16'hFFFF);
    load_vectors();
    repeat (4) @(posedge clk);
    #(skew_ns);
    checks_on = 1'b1;
    tile_reset(2);
    case (test_name)
      "cases": run_cases();
      "cap": run_cap();
      "bench": run_bench();
      "back_to_back": run_back_to_back();
      "reset": run_reset();
      default: fail("unknown test");
    endcase
    repeat (20) @(posedge clk);
    finish_run();
  end

endmodule
