// Core resets in the cycles that a register without its reset would carry through, core resets
// overlapping an APB reset and core resets that meet refused accesses, ports checked after each
`timescale 1ns/1ps
module reset_window_tb;

  // Register map
  localparam logic [11:0] ID           = 12'h000;
  localparam logic [11:0] CONFIG       = 12'h004;
  localparam logic [11:0] STATUS       = 12'h008;
  localparam logic [11:0] EVENTS       = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] COMMAND      = 12'h014;
  localparam logic [11:0] TAG          = 12'h020;
  localparam logic [11:0] DOPPLER_STEP = 12'h038;
  localparam logic [11:0] HYPOTHESES   = 12'h044;
  localparam logic [11:0] LAST_CYCLES  = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h4843_4146;
  localparam realtime MIN_RESET = 200.0;
  localparam realtime LONGEST_RESET = 2000.0;
  localparam int HYPOTHESIS_BUDGET = 12592;

  // The APB master ends a transfer this long after the edge that completed it.
  localparam realtime APB_SKEW = 1.0;

  // APB transfer status
  localparam int DONE = 0;
  localparam int SLVERR = 1;

  // Clocks at the specification's periods, the sample and APB clocks a few
  // picoseconds off so that the phases between the clocks slide
  real core_period = 12.0;
  real sample_period = 40.004;
  real apb_period = 19.997;
  logic clk_core = 0;
  logic clk_sample = 0;
  logic clk_apb = 0;

  logic rst_core_n = 0;
  logic rst_sample_n = 0;
  logic rst_apb_n = 0;

  wire         sample_a_valid;
  wire         sample_a_ready;
  wire  [31:0] sample_a_data;
  wire         sample_b_valid;
  wire         sample_b_ready;
  wire  [31:0] sample_b_data;
  wire         result_valid;
  wire         result_ready;
  wire  [63:0] result_data;
  wire         apb_psel;
  wire         apb_penable;
  wire         apb_pwrite;
  wire  [11:0] apb_paddr;
  wire  [31:0] apb_pwdata;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic  [7:0] scan_in = 0;
  wire   [7:0] scan_out;

  hongze_caf dut (
    .clk_sample     (clk_sample),
    .rst_sample_n   (rst_sample_n),
    .sample_a_valid (sample_a_valid),
    .sample_a_ready (sample_a_ready),
    .sample_a_data  (sample_a_data),
    .sample_b_valid (sample_b_valid),
    .sample_b_ready (sample_b_ready),
    .sample_b_data  (sample_b_data),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .result_valid   (result_valid),
    .result_ready   (result_ready),
    .result_data    (result_data),
    .clk_apb        (clk_apb),
    .rst_apb_n      (rst_apb_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  caf_apb_master apb (
    .clk     (clk_apb),
    .rst_n   (rst_apb_n),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  caf_sample_source source_a (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .valid (sample_a_valid),
    .data  (sample_a_data),
    .ready (sample_a_ready)
  );

  caf_sample_source source_b (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .valid (sample_b_valid),
    .data  (sample_b_data),
    .ready (sample_b_ready)
  );

  caf_result_monitor monitor (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .valid (result_valid),
    .data  (result_data),
    .ready (result_ready)
  );

  // The cycles in which these two registers hold 1 are the windows of the
  // sweeps. No port shows them to the cycle (the zoom load takes one word in
  // eight at a phase of its own), so the bench reads them to place each reset
  // and checks only ports and registers.
  wire load_word_window = dut.u_fft_engine.u_sequencer.load_valid_reg;
  wire transform_done_window = dut.u_fft_engine.u_sequencer.transform_done;

  // Run settings
  string test_name = "load";
  string case_dir = "tests/cases/index_pairing";
  int unsigned seed = 1;
  int unsigned part = 0;
  int unsigned parts = 1;
  int unsigned units = 1;
  longint unsigned watchdog_us = 600000;
  int unsigned error_count = 0;
  int unsigned error_limit = 30;
  int unsigned check_count = 0;
  int unsigned trial_count = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    #(0.1 * ($urandom_range(59)));
    forever begin
      clk_core = 1;
      #(core_period / 2.0);
      clk_core = 0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #(1.3 + 0.1 * ($urandom_range(199)));
    forever begin
      clk_sample = 1;
      #(sample_period / 2.0);
      clk_sample = 0;
      #(sample_period / 2.0);
    end
  end

  initial begin
    #(4.7 + 0.1 * ($urandom_range(99)));
    forever begin
      clk_apb = 1;
      #(apb_period / 2.0);
      clk_apb = 0;
      #(apb_period / 2.0);
    end
  end

  // Error reporting
  string trial_name = "power-on";

  task automatic fail(input string message);
    error_count++;
    $display("ERROR %0.1f ns [%s]: %s", $realtime, trial_name, message);
    if (error_count >= error_limit) begin
      $display("BENCH STOPPED at %0d errors", error_count);
      finish_bench();
    end
  endtask

  task automatic check(input bit condition, input string message);
    check_count++;
    if (!condition)
      fail(message);
  endtask

  task automatic finish_bench();
    int unsigned total;
    total = error_count + apb.hung + monitor.protocol_errors;
    $display("SUMMARY %s part %0d of %0d: %0d trials, %0d checks, %0d errors, %0d APB transfers (%0d with pslverr), %0d records",
             test_name, part, parts, trial_count, check_count, total, apb.transfers, apb.errors, monitor.records_seen);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors in test %s", total, test_name);
    end
    $finish;
  endtask

  initial begin
    void'($value$plusargs("watchdog_us=%d", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run did not finish within %0d us", watchdog_us));
    finish_bench();
  end

  // Case: one arm and one search of one hypothesis, with its record
  logic [31:0] commands [0:47];
  logic [31:0] capture_a [0:1023];
  logic [31:0] capture_b [0:1023];
  logic [63:0] expected [0:4];
  logic [8:0][31:0] search_fields;
  logic [319:0] search_record;

  task automatic load_case();
    int handle;
    handle = $fopen({case_dir, "/expected.hex"}, "r");
    if (handle == 0) begin
      fail({"case files missing in ", case_dir});
      finish_bench();
    end
    $fclose(handle);
    $readmemh({case_dir, "/commands.hex"}, commands);
    $readmemh({case_dir, "/capture0_a.hex"}, capture_a);
    $readmemh({case_dir, "/capture0_b.hex"}, capture_b);
    $readmemh({case_dir, "/expected.hex"}, expected);
    check(commands[0] == 2 && commands[2] == 1024 && commands[12] == 1 && commands[22] == 1,
          "the case must be a full arm and one search of one hypothesis");
    for (int i = 0; i < 9; i++)
      search_fields[i] = commands[13 + i];
    search_record = {expected[4], expected[3], expected[2], expected[1], expected[0]};
  endtask

  function automatic logic [319:0] error_record(input logic [7:0] tag);
    logic [319:0] record;
    record = '0;
    record[63:0] = {1'b1, 3'd1, tag, 52'd0};
    for (int rank = 0; rank < 4; rank++)
      record[64 * (rank + 1) +: 64] = {1'b0, 2'(rank), 61'd0};
    return record;
  endfunction

  function automatic string record_text(input logic [319:0] record);
    return $sformatf("%016h %016h %016h %016h %016h", record[63:0], record[127:64],
                     record[191:128], record[255:192], record[319:256]);
  endfunction

  // Register access
  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    int status;
    apb.write(address, data, status);
    check(status == DONE, $sformatf("write 0x%03h = %08h ended with status %0d", address, data, status));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    int status;
    apb.read(address, data, status);
    check(status == DONE, $sformatf("read 0x%03h ended with status %0d", address, status));
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    reg_read(address, data);
    check(data == value, $sformatf("register 0x%03h reads %08h, expected %08h", address, data, value));
  endtask

  task automatic write_fields(input logic [8:0][31:0] fields);
    for (int i = 0; i < 9; i++)
      reg_write(TAG + 12'(4 * i), fields[i]);
  endtask

  // Records: every one must be expected, in order, unless they are only collected
  logic [319:0] expect_records [$];
  logic [319:0] collected_records [$];
  bit collect_records = 0;

  always @(posedge clk_core) begin
    if (collect_records) begin
      while (monitor.records.size() != 0)
        collected_records.push_back(monitor.records.pop_front());
    end else if (monitor.records.size() != 0) begin
      logic [319:0] got;
      got = monitor.records.pop_front();
      if (expect_records.size() == 0) begin
        fail($sformatf("unexpected record %s", record_text(got)));
      end else begin
        logic [319:0] want;
        want = expect_records.pop_front();
        check(got === want, $sformatf("record %s, expected %s", record_text(got), record_text(want)));
      end
    end
  end

  task automatic wait_records(input real timeout_us);
    realtime limit;
    limit = $realtime + timeout_us * 1000.0;
    while (expect_records.size() != 0 && $realtime < limit)
      @(posedge clk_core);
    if (expect_records.size() != 0) begin
      fail($sformatf("%0d records missing after %0.0f us", expect_records.size(), timeout_us));
      expect_records.delete();
    end
    repeat (4) @(posedge clk_core);
  endtask

  // Sample ports: no word beyond what the arms asked for, and none in a core reset
  int unsigned allowed_pairs = 0;
  int unsigned a_taken = 0;
  int unsigned b_taken = 0;

  always @(posedge clk_sample) begin
    if (sample_a_valid && sample_a_ready) begin
      a_taken++;
      if (a_taken > allowed_pairs)
        fail($sformatf("sample A word %0d accepted with no open capture for it", a_taken));
    end
    if (sample_b_valid && sample_b_ready) begin
      b_taken++;
      if (b_taken > allowed_pairs)
        fail($sformatf("sample B word %0d accepted with no open capture for it", b_taken));
    end
  end

  task automatic new_epoch();
    source_a.flush();
    source_b.flush();
    allowed_pairs = 0;
    a_taken = 0;
    b_taken = 0;
  endtask

  // Port rules in and around a core reset. A reset of one domain reaches
  // the others through two-flop synchronizers, so apb_irq and the sample
  // ready outputs are given three of their own cycles to follow.
  realtime core_reset_assert = -1.0e9;
  realtime core_reset_release = -1.0e9;
  bit irq_low_expected = 0;
  bit core_in_reset = 0;

  always @(posedge clk_core) begin
    logic in_reset;
    in_reset = !rst_core_n;
    #0.2;
    if (in_reset && !rst_core_n && result_valid)
      fail("result_valid high while rst_core_n is asserted");
  end

  always @(posedge clk_sample) begin
    #0.2;
    if (core_in_reset && $realtime > core_reset_assert + 3.0 * sample_period && (sample_a_ready || sample_b_ready))
      fail("sample ready high in a core reset");
  end

  always @(posedge clk_apb) begin
    #0.2;
    if (irq_low_expected && $realtime > core_reset_assert + 3.0 * apb_period && apb_irq)
      fail("apb_irq high after a core reset cleared every event and enable");
  end

  // A completion is taken on an edge where the master is in its access
  // phase, so pready at any other edge would end a transfer that is not open.
  always @(posedge clk_apb) begin
    if (rst_apb_n && apb_pready && !(apb_psel && apb_penable))
      fail("apb_pready high outside an access phase");
  end

  task automatic pulse_core_reset(input realtime length);
    rst_core_n = 0;
    core_in_reset = 1;
    core_reset_assert = $realtime;
    irq_low_expected = 1;
    #(length);
    rst_core_n = 1;
    core_in_reset = 0;
    core_reset_release = $realtime;
  endtask

  function automatic realtime long_length();
    return MIN_RESET + 1.0 + 0.1 * $urandom_range(int'((LONGEST_RESET - MIN_RESET - 1.0) * 10.0));
  endfunction

  // A read started well inside the reset ends with pslverr and read data 0
  task automatic read_in_reset();
    logic [31:0] data;
    int status;
    realtime start;
    repeat (4) @(posedge clk_apb);
    #(1.0);
    start = $realtime;
    apb.last_end = $realtime;
    apb.read(ID, data, status);
    if (start > core_reset_assert + 3.0 * apb_period && $realtime < core_reset_release)
      check(status == SLVERR && data == 0,
            $sformatf("read in the core reset ended with status %0d and data %08h", status, data));
  endtask

  // After a release, the first transfer completes once; retry until served
  task automatic wait_service();
    logic [31:0] data;
    int status;
    apb.last_end = -1.0;
    for (int attempt = 0; attempt < 40; attempt++) begin
      apb.read(ID, data, status);
      if (status == SLVERR) begin
        check(data == 0, $sformatf("read refused in the reset returned %08h", data));
      end else begin
        check(status == DONE && data == ID_VALUE,
              $sformatf("first read served after the reset: status %0d data %08h", status, data));
        return;
      end
    end
    fail("bridge still refuses transfers 40 attempts after the core reset ended");
  endtask

  // Every register at its reset value, and no port active
  logic [31:0] config_value;

  // From revision 1 (CONFIG[27:24], release 1.1) the end of every batch also
  // sets the search-idle event. Here each batch is one arm or one search.
  logic [31:0] idle_event;

  task automatic check_reset_state();
    reg_expect(ID, ID_VALUE);
    reg_expect(CONFIG, config_value);
    reg_expect(STATUS, 0);
    reg_expect(EVENTS, 0);
    reg_expect(IRQ_ENABLE, 0);
    for (int i = 0; i < 9; i++)
      reg_expect(TAG + 12'(4 * i), 0);
    reg_expect(HYPOTHESES, 0);
    reg_expect(LAST_CYCLES, 0);
    check(!result_valid, "result_valid after the core reset");
    check(!apb_irq, "apb_irq after the core reset");
    check(!sample_a_ready && !sample_b_ready, "sample ready after the core reset");
  endtask

  task automatic wait_irq(input bit level, input string what);
    int cycles;
    cycles = 0;
    while (apb_irq !== level && cycles < 8) begin
      @(posedge clk_apb);
      cycles++;
    end
    #0.2;
    check(apb_irq === level, $sformatf("apb_irq not %0d %s", level, what));
  endtask

  // A new capture and the case's search, checked on every port. It leaves
  // the capture-complete event pending and enabled, so apb_irq is high.
  task automatic capture_and_search();
    logic [31:0] status;
    logic [31:0] cycles;
    realtime limit;

    irq_low_expected = 0;
    reg_write(IRQ_ENABLE, 32'h3);
    new_epoch();
    for (int n = 0; n < 1024; n++) begin
      source_a.append(capture_a[n]);
      source_b.append(capture_b[n]);
    end
    allowed_pairs = 1024;
    reg_write(COMMAND, 2);
    limit = $realtime + 100000.0;
    forever begin
      apb.idle(20);
      reg_read(STATUS, status);
      if (status[0] && !status[1])
        break;
      if ($realtime > limit) begin
        fail($sformatf("capture not complete after 100 us (STATUS %08h, %0d pairs)", status, a_taken));
        break;
      end
    end
    check(a_taken == 1024 && b_taken == 1024, $sformatf("capture took %0d A and %0d B words", a_taken, b_taken));
    reg_expect(EVENTS, 32'h2 | idle_event);
    wait_irq(1, "with the capture-complete event enabled");

    write_fields(search_fields);
    expect_records.push_back(search_record);
    reg_write(COMMAND, 1);
    wait_records(200.0);
    reg_expect(EVENTS, 32'h3 | idle_event);
    reg_expect(HYPOTHESES, 1);
    reg_read(LAST_CYCLES, cycles);
    check(cycles > 0 && cycles <= HYPOTHESIS_BUDGET, $sformatf("LAST_CYCLES %0d", cycles));
    reg_expect(STATUS, 32'h1);
    reg_write(EVENTS, 32'h1);
    reg_expect(EVENTS, 32'h2 | idle_event);
    wait_irq(1, "with the capture-complete event still pending");
  endtask

  // Counts of window cycles since the counters were cleared
  int unsigned load_hits = 0;
  int unsigned done_hits = 0;

  always @(posedge clk_core) begin
    #0.1;
    if (load_word_window === 1'b1)
      load_hits++;
    if (transform_done_window === 1'b1)
      done_hits++;
  end

  // One trial in the search's windows: push a search, assert rst_core_n
  // phase ns into the target-th cycle (from 0) in which the register holds
  // 1, then check the reset state, a new capture and a new search.
  task automatic fft_trial(input bit done_window, input int unsigned target, input realtime length,
                           input realtime phase);
    logic [8:0][31:0] fields;
    int unsigned words_before;
    bit reached;
    realtime limit;

    trial_count++;
    trial_name = $sformatf("%s cycle %0d, reset %0.1f ns at %0.1f ns into the cycle",
                           done_window ? "transform-done" : "load-word", target, length, phase);
    fields = search_fields;
    fields[0] = 8'h40 + 8'(trial_count % 64);
    write_fields(fields);
    words_before = monitor.words_taken;
    load_hits = 0;
    done_hits = 0;
    reg_write(COMMAND, 1);

    limit = $realtime + 2.0 * HYPOTHESIS_BUDGET * core_period;
    reached = 0;
    while ($realtime < limit) begin
      @(posedge clk_core);
      #0.15;
      if ((done_window ? done_hits : load_hits) > target) begin
        reached = 1;
        break;
      end
    end
    if (!reached) begin
      fail("the search ended before the target cycle of its window");
      return;
    end
    #(phase);
    check((done_window ? transform_done_window : load_word_window) === 1'b1, "reset placed outside the window");
    fork
      pulse_core_reset(length);
      read_in_reset();
    join
    new_epoch();
    wait_service();
    check_reset_state();
    check(monitor.words_taken == words_before, "result words of the cut search left the block");
    capture_and_search();
  endtask

  task automatic test_fft(input bit done_window);
    int unsigned load_cycles;
    int unsigned done_cycles;
    int unsigned index;

    load_case();
    capture_and_search();
    // The first search, with no reset, measures the windows.
    load_hits = 0;
    done_hits = 0;
    write_fields(search_fields);
    expect_records.push_back(search_record);
    reg_write(COMMAND, 1);
    wait_records(200.0);
    load_cycles = load_hits;
    done_cycles = done_hits;
    reg_write(EVENTS, 32'h1);
    $display("windows: %0d load-word cycles and %0d transform-done cycles in one hypothesis", load_cycles, done_cycles);
    check(load_cycles > 0 && done_cycles > 0, "a window was not seen");

    index = 0;
    if (!done_window) begin
      for (int unsigned target = 0; target < load_cycles; target++) begin
        for (int length_kind = 0; length_kind < 2; length_kind++) begin
          realtime length;
          realtime phase;
          length = length_kind == 0 ? MIN_RESET : long_length();
          phase = 0.3 + 0.1 * $urandom_range(108);
          if (index % parts == part)
            fft_trial(0, target, length, phase);
          index++;
        end
      end
    end else begin
      for (int unsigned target = 0; target < done_cycles; target++)
        for (int length_kind = 0; length_kind < 2; length_kind++)
          for (int step = 0; step < 4; step++) begin
            if (index % parts == part)
              fft_trial(1, target, length_kind == 0 ? MIN_RESET : long_length(), 0.3 + 3.5 * step);
            index++;
          end
    end
  endtask

  // Back-to-back transfers through a core reset. Registers are modelled as
  // the core saw them: a transfer set up before the assertion acts on the
  // old values, and one set up after it only after the release, on cleared
  // registers.
  logic [31:0] tag_before;
  logic [31:0] step_before;
  logic [31:0] tag_after;
  logic [31:0] step_after;

  task automatic traffic_transfer(input int kind, input logic [31:0] value, output int served_after);
    logic [31:0] data;
    logic [31:0] want;
    int status;
    realtime start;
    realtime finish;
    bit old_values;
    string what;

    case (kind)
      0: begin apb.transfer(0, ID, 0, data, status); what = "read ID"; end
      1: begin apb.transfer(0, CONFIG, 0, data, status); what = "read CONFIG"; end
      2: begin apb.transfer(1, TAG, value, data, status); what = "write TAG"; end
      3: begin apb.transfer(0, TAG, 0, data, status); what = "read TAG"; end
      4: begin apb.transfer(1, DOPPLER_STEP, value, data, status); what = "write DOPPLER_STEP"; end
      default: begin apb.transfer(0, DOPPLER_STEP, 0, data, status); what = "read DOPPLER_STEP"; end
    endcase
    start = apb.setup_time;
    finish = $realtime - APB_SKEW;
    old_values = start < core_reset_assert;
    served_after = 0;
    what = $sformatf("%s from %0.1f to %0.1f ns", what, start, finish);

    if (status != DONE && status != SLVERR) begin
      fail($sformatf("%s ended with status %0d", what, status));
    end else if (status == SLVERR) begin
      check(kind == 2 || kind == 4 || data == 0, $sformatf("%s with pslverr returned %08h", what, data));
      if (finish < core_reset_assert)
        fail($sformatf("%s ended with pslverr before the core reset", what));
      if (!core_in_reset && start > core_reset_release + 3.0 * core_period + 4.0 * apb_period)
        fail($sformatf("%s ended with pslverr %0.1f ns after the core reset ended", what, start - core_reset_release));
    end else begin
      if (old_values && finish > core_reset_assert + 3.0 * apb_period)
        fail($sformatf("%s, open at the core reset, ended without pslverr", what));
      if (start > core_reset_assert + 3.0 * apb_period && finish < core_reset_release)
        fail($sformatf("%s was served in the core reset", what));
      if (!old_values)
        served_after = 1;
      case (kind)
        0: want = ID_VALUE;
        1: want = config_value;
        3: want = old_values ? tag_before : tag_after;
        5: want = old_values ? step_before : step_after;
        default: want = data;
      endcase
      check(data == want, $sformatf("%s read %08h, expected %08h", what, data, want));
      if (kind == 2 && old_values)
        tag_before = value & 32'hFF;
      if (kind == 2 && !old_values)
        tag_after = value & 32'hFF;
      if (kind == 4 && old_values)
        step_before = value;
      if (kind == 4 && !old_values)
        step_after = value;
    end
  endtask

  // The reset is asserted delay ns after a drive point three APB cycles
  // ahead of the first setup, so the sweep starts before that transfer.
  task automatic bridge_trial(input realtime delay, input realtime length, input int first_kind);
    int served;
    int transfers;

    trial_count++;
    trial_name = $sformatf("bridge, reset %0.1f ns at %0.1f ns from a setup", length, delay - 3.0 * apb_period);
    tag_before = 32'h0000_0055 ^ trial_count[7:0];
    step_before = 32'hA5A5_0000 | trial_count;
    tag_after = 0;
    step_after = 0;
    reg_write(TAG, tag_before);
    reg_write(DOPPLER_STEP, step_before);
    irq_low_expected = 0;
    reg_write(IRQ_ENABLE, 32'h1);
    reg_write(COMMAND, 1);
    expect_records.push_back(error_record(tag_before[7:0]));
    wait_records(20.0);
    reg_expect(EVENTS, 32'h1 | idle_event);
    wait_irq(1, "with a record event enabled");

    // Idle first, so that the bridge has left the last transfer behind
    apb.idle(8);
    core_reset_assert = $realtime + delay;
    core_reset_release = core_reset_assert + length;
    fork
      begin
        #(delay);
        pulse_core_reset(length);
      end
      begin
        // The master starts each transfer in the cycle after the last ends.
        apb.idle(3);
        served = 0;
        transfers = 0;
        while (served < 4 && transfers < 200) begin
          int after;
          traffic_transfer((first_kind + transfers) % 6, $urandom, after);
          served += after;
          transfers++;
        end
        check(served >= 4, $sformatf("only %0d of %0d transfers served after the core reset", served, transfers));
      end
    join
    new_epoch();

    // Registers written after the release go back to 0 for the state check.
    reg_write(TAG, 0);
    reg_write(DOPPLER_STEP, 0);
    check_reset_state();
    check(monitor.records.size() == 0 && expect_records.size() == 0, "records left after the core reset");
  endtask

  task automatic test_bridge();
    int unsigned index;
    load_case();
    index = 0;
    for (int step = 0; step <= 180; step++)
      for (int length_kind = 0; length_kind < 2; length_kind++) begin
        if (index % parts == part)
          bridge_trial(1.0 * step, length_kind == 0 ? MIN_RESET : long_length(), step % 6);
        index++;
      end
    // A full capture and search after the sweep
    trial_name = "bridge sweep, then a capture and a search";
    capture_and_search();
  endtask

  // Core and APB resets of the minimum length, one asserted offset ns after
  // the other, and transfers from the first APB cycle after the APB reset.
  // Both resets are asserted before the first transfer, so every transfer
  // meets cleared registers: TAG starts at 0 and a push gives an error record.
  // Each error message begins with the name of its check, up to the first
  // colon, which the list of known misses of the test matches.
  logic [7:0] tag_model;
  logic [7:0] refused_tags [$];
  int unsigned tag_writes;
  int unsigned served_pushes;
  int unsigned refused_pushes;

  // Kinds in turn: write TAG, read CONFIG, read TAG, push, read ID, read TAG
  function automatic int overlap_kind(input int unsigned index);
    return index % 6 == 5 ? 2 : int'(index % 6);
  endfunction

  function automatic string overlap_kind_name(input int kind);
    case (kind)
      0: return "write TAG";
      1: return "read CONFIG";
      2: return "read TAG";
      3: return "push";
      default: return "read ID";
    endcase
  endfunction

  // A TAG value that no answered write explains is either the value of a
  // write refused with pslverr or a plain fault.
  task automatic check_tag(input logic [31:0] data, input string what, input string fault);
    bit refused;
    check_count++;
    if (data == {24'd0, tag_model})
      return;
    refused = 0;
    foreach (refused_tags[i])
      if (data == {24'd0, refused_tags[i]})
        refused = 1;
    if (refused)
      fail($sformatf("pslverr write took effect: %s gave TAG %02h, written by a write answered with pslverr",
                     what, data[7:0]));
    else
      fail($sformatf("%s: %s gave %08h, expected %08h", fault, what, data, {24'd0, tag_model}));
  endtask

  task automatic overlap_transfer(input int kind, output bit served_late);
    logic [31:0] data;
    logic [31:0] value;
    int status;
    realtime start;
    realtime finish;
    string what;

    value = 0;
    if (kind == 0) begin
      tag_writes++;
      value = {16'($urandom), 8'h00, 8'h80 + 8'(tag_writes)};
    end
    case (kind)
      0: apb.transfer(1, TAG, value, data, status);
      1: apb.transfer(0, CONFIG, 0, data, status);
      2: apb.transfer(0, TAG, 0, data, status);
      3: apb.transfer(1, COMMAND, 1, data, status);
      default: apb.transfer(0, ID, 0, data, status);
    endcase
    start = apb.setup_time;
    finish = $realtime - APB_SKEW;
    served_late = 0;
    what = $sformatf("%s from %0.1f to %0.1f ns", overlap_kind_name(kind), start, finish);

    if (status != DONE && status != SLVERR) begin
      fail($sformatf("transfer without a response: %s ended with status %0d", what, status));
      return;
    end

    if (status == SLVERR) begin
      if (kind == 1 || kind == 2 || kind == 4)
        check(data == 0, $sformatf("pslverr read returned data: %s returned %08h", what, data));
      if (start > core_reset_release + 3.0 * core_period + 4.0 * apb_period)
        fail($sformatf("pslverr after the core reset ended: %s, set up %0.1f ns after the release",
                       what, start - core_reset_release));
      if (kind == 0)
        refused_tags.push_back(value[7:0]);
      if (kind == 3)
        refused_pushes++;
      return;
    end

    if (start > core_reset_assert + 3.0 * apb_period && finish < core_reset_release)
      fail($sformatf("served in the core reset: %s", what));
    if (start > core_reset_release + 3.0 * core_period + 4.0 * apb_period)
      served_late = 1;
    case (kind)
      0: tag_model = value[7:0];
      1: check(data == config_value, $sformatf("served CONFIG read returned wrong data: %s gave %08h, expected %08h",
                                               what, data, config_value));
      2: check_tag(data, what, "served TAG read returned wrong data");
      3: served_pushes++;
      default: check(data == ID_VALUE, $sformatf("served ID read returned wrong data: %s gave %08h", what, data));
    endcase
  endtask

  task automatic overlap_trial(input bit core_first, input realtime offset, input int first_kind);
    realtime core_delay;
    realtime apb_delay;
    int unsigned transfers;
    int unsigned served;
    bit late;
    logic [31:0] data;

    trial_count++;
    trial_name = $sformatf("overlap, %s, first transfer %s",
                           offset == 0.0 ? "resets together" :
                           $sformatf("%s reset first by %0.1f ns", core_first ? "core" : "APB", offset),
                           overlap_kind_name(first_kind));
    reg_write(TAG, 32'h3C);
    collected_records.delete();
    collect_records = 1;
    tag_model = 0;
    refused_tags.delete();
    tag_writes = 0;
    served_pushes = 0;
    refused_pushes = 0;

    apb.idle(6);
    core_delay = core_first ? 0.0 : offset;
    apb_delay = core_first ? offset : 0.0;
    core_reset_assert = $realtime + core_delay;
    core_reset_release = core_reset_assert + MIN_RESET;
    fork
      begin
        #(core_delay);
        pulse_core_reset(MIN_RESET);
      end
      begin
        #(apb_delay);
        rst_apb_n = 0;
        #(MIN_RESET);
        rst_apb_n = 1;
      end
    join_none

    // First setup on the first APB edge after the release
    @(posedge rst_apb_n);
    apb.last_end = -1.0;
    transfers = 0;
    served = 0;
    while (served < 3 && transfers < 40) begin
      overlap_transfer(overlap_kind(first_kind + transfers), late);
      served += late;
      transfers++;
    end
    check(served >= 3, $sformatf("bridge did not return to service: %0d transfers, %0d served after the core reset",
                                 transfers, served));
    wait fork;
    new_epoch();

    // Read back once the core has served and every record has left
    wait_service();
    repeat (40) @(posedge clk_core);
    collect_records = 0;
    reg_read(TAG, data);
    check_tag(data, "read-back after both resets", "TAG read back wrong after the resets");
    if (collected_records.size() > served_pushes)
      fail($sformatf("%s: %0d records for %0d served and %0d refused pushes",
                     refused_pushes > 0 ? "pslverr push took effect" : "records beyond the served pushes",
                     collected_records.size(), served_pushes, refused_pushes));
    else
      check(collected_records.size() == served_pushes,
            $sformatf("served push without a record: %0d records for %0d served pushes",
                      collected_records.size(), served_pushes));
    collected_records.delete();
  endtask

  task automatic test_overlap();
    int unsigned index;
    int first_kinds [3] = '{0, 1, 3};  // a write, a read and a push first

    // Every trial must report, so that the failures can be compared with their list whole
    error_limit = 1000;
    index = 0;
    for (int core_first = 1; core_first >= 0; core_first--)
      for (int offset = 80; offset >= 10; offset -= 5)
        foreach (first_kinds[k]) begin
          if (index % parts == part)
            overlap_trial(core_first, 1.0 * offset, first_kinds[k]);
          index++;
        end
    foreach (first_kinds[k]) begin
      if (index % parts == part)
        overlap_trial(1, 0.0, first_kinds[k]);
      index++;
    end
  endtask

  // Refused accesses met by a core reset: a write to a read-only register, a
  // COMMAND write of 3, a read outside the map and a push to a full queue.
  // The core answers each with pslverr, and so does the bridge once the
  // reset level has crossed, so each must complete exactly once with pslverr
  // wherever the reset falls. The reset is asserted a set delay after the
  // drive point of the setup phase, and the last delay must find the
  // transfer already complete, so that the sweep reaches past the crossing
  // at every phase.
  localparam int REFUSED_KINDS = 4;
  localparam int REFUSED_PUSH = 3;
  localparam realtime REFUSED_STEP = 2.0;
  localparam realtime REFUSED_LAST = 200.0;

  // Completions at the port while the watch is open, counted on the edges
  // where the master samples apb_pready. The counter runs as a thread of the
  // sweep, so the other runs keep their processes and random streams.
  bit completion_watch = 0;
  int unsigned completion_count = 0;

  task automatic watch_completions();
    completion_count = 0;
    completion_watch = 1;
    fork
      while (completion_watch) begin
        @(posedge clk_apb);
        if (completion_watch && rst_apb_n && apb_pready)
          completion_count++;
      end
    join_none
  endtask

  // First core edge after the setup drive point, which gives the phase
  realtime next_core_edge = 0.0;

  function automatic string refused_name(input int kind);
    case (kind)
      0: return "refused write to ID";
      1: return "refused COMMAND write of 3";
      2: return "refused read of 0x018";
      default: return "refused push to a full queue";
    endcase
  endfunction

  // An arm with no samples on offer runs until the next core reset, so the
  // two searches pushed behind it stay in the queue
  task automatic fill_queue();
    logic [31:0] status;
    reg_write(COMMAND, 2);
    reg_write(COMMAND, 1);
    reg_write(COMMAND, 1);
    reg_read(STATUS, status);
    check(status[5:4] == 2 && status[1], $sformatf("STATUS %08h: queue not full behind a filling capture", status));
  endtask

  task automatic refused_trial(input int kind, input realtime delay, output bit answered_first,
                               output int phase_bin);
    logic [31:0] data;
    int status;
    realtime setup;
    realtime finish;
    string what;

    trial_count++;
    what = $sformatf("%s met by a core reset at %0.0f ns", refused_name(kind), delay);
    if (kind == REFUSED_PUSH)
      fill_queue();

    // One to three idle cycles, so that the core clock meets the setup phase
    // at each of its three phases against clk_apb
    apb.idle(1 + $urandom_range(2));
    setup = $realtime;
    fork
      begin
        @(posedge clk_core);
        next_core_edge = $realtime;
      end
    join_none
    watch_completions();
    fork
      begin
        case (kind)
          0: apb.transfer(1, ID, 32'h0000_0001, data, status);
          1: apb.transfer(1, COMMAND, 3, data, status);
          2: apb.transfer(0, 12'h018, 0, data, status);
          default: apb.transfer(1, COMMAND, 1, data, status);
        endcase
        finish = $realtime;
      end
      begin
        #(delay);
        pulse_core_reset(MIN_RESET);
      end
    join

    // A second completion would show here, with the bus idle to the end of the reset
    apb.idle(4);
    completion_watch = 0;
    phase_bin = $rtoi(core_period - (next_core_edge - setup)) % 12;
    answered_first = finish - APB_SKEW < core_reset_assert;
    check(status != DONE, $sformatf("%s: completed without pslverr", what));
    check(status == DONE || status == SLVERR, $sformatf("%s: ended with status %0d", what, status));
    check(completion_count == 1 || (status != DONE && status != SLVERR),
          $sformatf("%s: completed %0d times", what, completion_count));
    check(kind != 2 || data == 0, $sformatf("%s: read data %08h", what, data));
    check(delay < REFUSED_LAST || answered_first,
          $sformatf("%s: still open, so the sweep ends inside the crossing", what));
    new_epoch();
    wait_service();
  endtask

  // Rounds of the whole sweep, every kind at each delay in turn
  task automatic test_refused();
    int unsigned rounds;
    int unsigned index;
    int trials [REFUSED_KINDS];
    int answered [REFUSED_KINDS];
    logic [11:0] phases [REFUSED_KINDS];
    string counts;

    rounds = 3;
    void'($value$plusargs("rounds=%d", rounds));

    // Every failing point must report
    error_limit = 5000;
    for (int kind = 0; kind < REFUSED_KINDS; kind++) begin
      trials[kind] = 0;
      answered[kind] = 0;
      phases[kind] = '0;
    end
    index = 0;
    for (int round = 0; round < rounds; round++)
      for (realtime delay = 0.0; delay <= REFUSED_LAST; delay += REFUSED_STEP)
        for (int kind = 0; kind < REFUSED_KINDS; kind++) begin
          if (index % parts == part) begin
            bit first;
            int bin;
            trial_name = $sformatf("refused, round %0d", round);
            refused_trial(kind, delay, first, bin);
            trials[kind]++;
            answered[kind] += first;
            phases[kind][bin] = 1'b1;
          end
          index++;
        end
    trial_name = "refused sweep";
    counts = $sformatf("%0d writes to ID, %0d COMMAND writes of 3, %0d reads of 0x018, %0d pushes to a full queue",
                       trials[0], trials[1], trials[2], trials[3]);
    $display("refused: %s; %0d, %0d, %0d and %0d completed before the reset", counts, answered[0], answered[1],
             answered[2], answered[3]);
    $display("refused: core clock phase at the setup in %0d, %0d, %0d and %0d of twelve 1 ns bins",
             $countones(phases[0]), $countones(phases[1]), $countones(phases[2]), $countones(phases[3]));
  endtask

  // Power-on: every reset from time 0 for at least the minimum length
  task automatic power_on();
    realtime release_at [3];
    for (int i = 0; i < 3; i++)
      release_at[i] = $urandom_range(1) ? MIN_RESET : long_length();
    core_reset_assert = 0.0;
    core_in_reset = 1;
    irq_low_expected = 1;
    fork
      begin #(release_at[0]); rst_core_n = 1; core_in_reset = 0; core_reset_release = $realtime; end
      begin #(release_at[1]); rst_sample_n = 1; end
      begin #(release_at[2]); rst_apb_n = 1; end
    join
    #1;
    check(!$isunknown({result_valid, sample_a_ready, sample_b_ready, apb_pready, apb_irq}),
          "an output is unknown after the power-on resets");
    wait_service();
    reg_read(CONFIG, config_value);
    check(config_value[1:0] == units && config_value[11:8] == 2 && config_value[19:16] == 8,
          $sformatf("CONFIG %08h", config_value));
    idle_event = config_value[27:24] == 0 ? 32'h0 : 32'h10;
    check_reset_state();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", case_dir));
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    void'($value$plusargs("units=%d", units));
    $display("test %s, part %0d of %0d, seed %0d", test_name, part, parts, seed);
    power_on();
    case (test_name)
      "load": test_fft(0);
      "transform": test_fft(1);
      "bridge": test_bridge();
      "overlap": test_overlap();
      "refused": test_refused();
      default: fail({"unknown test ", test_name});
    endcase
    repeat (20) @(posedge clk_core);
    check(expect_records.size() == 0 && monitor.records.size() == 0, "records left over");
    finish_bench();
  end

endmodule
