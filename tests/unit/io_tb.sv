// Unit testbench for the clock-crossing and I/O units
`timescale 1ns / 1ps

module io_tb #(
  // Butterfly units of the release under test, given by each run
  parameter int BUTTERFLY_UNITS = 0
);

  // Clocks at unrelated periods near 12, 40 and 20 ns
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_apb = 1'b0;

  always #6.0 clk_core = ~clk_core;

  initial begin
    #3.1;
    forever #20.013 clk_sample = ~clk_sample;
  end

  initial begin
    #1.7;
    forever #9.9965 clk_apb = ~clk_apb;
  end

  // Reset ports and synchronizers
  logic rst_core_port_n = 1'b0;
  logic rst_sample_port_n = 1'b0;
  logic rst_apb_port_n = 1'b0;
  logic rst_core_n;
  logic rst_sample_n;
  logic rst_apb_n;

  caf_reset_synchronizer u_core_reset (
    .clk        (clk_core),
    .rst_n      (rst_core_port_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_core_n)
  );

  caf_reset_synchronizer u_sample_reset (
    .clk        (clk_sample),
    .rst_n      (rst_sample_port_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_sample_n)
  );

  caf_reset_synchronizer u_apb_reset (
    .clk        (clk_apb),
    .rst_n      (rst_apb_port_n),
    .scan_mode  (1'b0),
    .rst_sync_n (rst_apb_n)
  );

  // Scan bypass, checked on a spare synchronizer
  logic scan_mode = 1'b0;
  logic scan_reset_port_n = 1'b0;
  logic scan_reset_n;

  caf_reset_synchronizer u_scan_reset (
    .clk        (clk_core),
    .rst_n      (scan_reset_port_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (scan_reset_n)
  );

  // ---------------------------------------------------------------
  // Capture path
  // ---------------------------------------------------------------

  logic        sample_a_valid = 1'b0;
  logic        sample_a_ready;
  logic [31:0] sample_a_data = '0;
  logic        sample_b_valid = 1'b0;
  logic        sample_b_ready;
  logic [31:0] sample_b_data = '0;

  logic        capture_arm;
  logic        sample_reset_active;
  logic        pair_valid;
  logic        pair_ready;
  logic [63:0] pair_data;

  caf_sample_fifo u_fifo (
    .clk_sample          (clk_sample),
    .rst_sample_n        (rst_sample_n),
    .sample_a_valid      (sample_a_valid),
    .sample_a_ready      (sample_a_ready),
    .sample_a_data       (sample_a_data),
    .sample_b_valid      (sample_b_valid),
    .sample_b_ready      (sample_b_ready),
    .sample_b_data       (sample_b_data),
    .clk_core            (clk_core),
    .rst_core_n          (rst_core_n),
    .capture_arm         (capture_arm),
    .sample_reset_active (sample_reset_active),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair_data           (pair_data)
  );

  // Gate enable as the integrator builds it
  logic arm = 1'b0;
  logic start_pending = 1'b0;
  logic capture_busy;
  logic gate_enable;
  logic clk_capture;

  // The gate stays open in reset, so the reset reaches a gated unit from any start state
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      gate_enable <= 1'b1;
    end else begin
      gate_enable <= capture_busy | start_pending;
    end
  end

  caf_clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_capture)
  );

  logic        a0_write;
  logic        a1_write;
  logic [8:0]  a_address;
  logic [31:0] a_write_data;
  logic        b_even_write;
  logic        b_odd_write;
  logic [8:0]  b_address;
  logic [31:0] b_write_data;
  logic        capture_filling;
  logic        capture_complete;
  logic        capture_done;
  logic        capture_aborted;

  caf_capture_writer u_writer (
    .clk                 (clk_capture),
    .rst_n               (rst_core_n),
    .arm                 (arm),
    .capture_arm         (capture_arm),
    .sample_reset_active (sample_reset_active),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair_data           (pair_data),
    .a0_write            (a0_write),
    .a1_write            (a1_write),
    .a_address           (a_address),
    .a_write_data        (a_write_data),
    .b_even_write        (b_even_write),
    .b_odd_write         (b_odd_write),
    .b_address           (b_address),
    .b_write_data        (b_write_data),
    .capture_filling     (capture_filling),
    .capture_complete    (capture_complete),
    .capture_done        (capture_done),
    .capture_aborted     (capture_aborted),
    .busy                (capture_busy)
  );

  // Capture memories, written on the ungated clock as the macros are
  logic [31:0] memory_a0 [512];
  logic [31:0] memory_a1 [512];
  logic [31:0] memory_b_even [512];
  logic [31:0] memory_b_odd [512];

  always @(posedge clk_core) begin
    if (a0_write) memory_a0[a_address] <= a_write_data;
    if (a1_write) memory_a1[a_address] <= a_write_data;
    if (b_even_write) memory_b_even[b_address] <= b_write_data;
    if (b_odd_write) memory_b_odd[b_address] <= b_write_data;
  end

  // ---------------------------------------------------------------
  // APB, registers and results
  // ---------------------------------------------------------------

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;

  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        irq;

  caf_apb_bridge u_bridge (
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
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .irq            (irq)
  );

  logic        search_busy = 1'b0;
  logic [1:0]  queue_level = 2'd0;
  logic        queue_full = 1'b0;
  logic        record_written = 1'b0;
  logic        command_push;
  logic        command_arm;
  logic [7:0]  command_tag;
  logic [43:0] command_delay;
  logic [31:0] command_delay_rate;
  logic [31:0] command_delay_accel;
  logic [31:0] command_doppler_rate;
  logic [31:0] command_doppler_step;
  logic [31:0] command_accel_step;
  logic [6:0]  command_max_steps;

  logic        result_push = 1'b0;
  logic [63:0] result_push_data = '0;
  logic        result_full;
  logic        result_not_empty;
  logic        result_valid;
  logic        result_ready = 1'b0;
  logic [63:0] result_data;

  caf_registers #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_registers (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .reg_access           (reg_access),
    .reg_write            (reg_write),
    .reg_address          (reg_address),
    .reg_write_data       (reg_write_data),
    .reg_read_data        (reg_read_data),
    .reg_error            (reg_error),
    .capture_complete     (capture_complete),
    .capture_filling      (capture_filling),
    .search_busy          (search_busy),
    .queue_level          (queue_level),
    .result_not_empty     (result_not_empty),
    .hypotheses           (32'h1234_5678),
    .last_cycles          (32'd7472),
    .record_written       (record_written),
    .capture_done         (capture_done),
    .capture_aborted      (capture_aborted),
    .queue_full           (queue_full),
    .command_push         (command_push),
    .command_arm          (command_arm),
    .command_tag          (command_tag),
    .command_delay        (command_delay),
    .command_delay_rate   (command_delay_rate),
    .command_delay_accel  (command_delay_accel),
    .command_doppler_rate (command_doppler_rate),
    .command_doppler_step (command_doppler_step),
    .command_accel_step   (command_accel_step),
    .command_max_steps    (command_max_steps),
    .irq                  (irq)
  );

  caf_result_fifo u_results (
    .clk          (clk_core),
    .rst_n        (rst_core_n),
    .push         (result_push),
    .push_data    (result_push_data),
    .full         (result_full),
    .not_empty    (result_not_empty),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

  // ---------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------

  int errors = 0;
  bit started = 1'b0;

  // Failures print the running test, and register reads and writes their number
  // within it, so that every failing check has a name that no seed changes.
  string test_name = "start";
  int test_reads = 0;
  int test_writes = 0;

  task automatic begin_test(input string name);
    test_name = name;
    test_reads = 0;
    test_writes = 0;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t %s: %s", $time, test_name, message);
    if (errors > 20) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endtask

  // Sample drivers: offer a new word with the given chance, hold it until taken
  int  a_offer_percent = 100;
  int  b_offer_percent = 100;
  bit  a_drive = 1'b0;
  bit  b_drive = 1'b0;
  logic [31:0] accepted_a [$];
  logic [31:0] accepted_b [$];

  always @(posedge clk_sample) begin
    if (sample_a_valid && sample_a_ready) begin
      accepted_a.push_back(sample_a_data);
    end
    if (!sample_a_valid || sample_a_ready) begin
      if (a_drive && ($urandom_range(99) < a_offer_percent)) begin
        sample_a_valid <= 1'b1;
        sample_a_data <= $urandom;
      end else begin
        sample_a_valid <= 1'b0;
        sample_a_data <= $urandom;
      end
    end
  end

  always @(posedge clk_sample) begin
    if (sample_b_valid && sample_b_ready) begin
      accepted_b.push_back(sample_b_data);
    end
    if (!sample_b_valid || sample_b_ready) begin
      if (b_drive && ($urandom_range(99) < b_offer_percent)) begin
        sample_b_valid <= 1'b1;
        sample_b_data <= $urandom;
      end else begin
        sample_b_valid <= 1'b0;
        sample_b_data <= $urandom;
      end
    end
  end

  // FIFO scoreboard: every word popped was pushed, in order. Words still
  // inside when a reset level arrives are thrown away with it.
  logic [63:0] fifo_model [$];

  always @(posedge clk_sample) begin
    if (u_fifo.push) begin
      fifo_model.push_back({u_fifo.a_hold, u_fifo.b_hold});
    end
  end

  always @(posedge clk_core) begin
    if (sample_reset_active || !rst_core_n || !started) begin
      fifo_model.delete();
    end else if (pair_valid && pair_ready) begin
      if (fifo_model.size() == 0) begin
        fail("pair popped that was never pushed");
      end else begin
        logic [63:0] expected;
        expected = fifo_model.pop_front();
        if (pair_data !== expected) begin
          fail($sformatf("pair data %h, expected %h", pair_data, expected));
        end
      end
    end
  end

  // Holding registers never take a second word
  always @(posedge clk_sample) begin
    if (started && sample_a_valid && sample_a_ready && u_fifo.a_full && !u_fifo.push) begin
      fail("A accepted into a full holding register");
    end
    if (started && sample_b_valid && sample_b_ready && u_fifo.b_full && !u_fifo.push) begin
      fail("B accepted into a full holding register");
    end
  end

  // Capture pulses
  int done_count = 0;
  int aborted_count = 0;

  always @(posedge clk_core) begin
    if (capture_done) done_count++;
    if (capture_aborted) aborted_count++;
  end

  // APB protocol: ready only in an access phase, completions counted
  int apb_completions = 0;

  always @(posedge clk_apb) begin
    if (started && apb_pready && !(apb_psel && apb_penable)) begin
      fail("apb_pready outside an access phase");
    end
    if (apb_psel && apb_penable && apb_pready) begin
      apb_completions++;
    end
  end

  // Outputs as the next rising edge sees them, for the sequential test code
  logic        seen_pready;
  logic        seen_pslverr;
  logic [31:0] seen_prdata;
  logic        seen_result_valid;
  logic        seen_result_full;
  logic [63:0] seen_result_data;

  always @(negedge clk_apb) begin
    seen_pready = apb_pready;
    seen_pslverr = apb_pslverr;
    seen_prdata = apb_prdata;
  end

  always @(negedge clk_core) begin
    seen_result_valid = result_valid;
    seen_result_full = result_full;
    seen_result_data = result_data;
  end

  // ---------------------------------------------------------------
  // Tasks
  // ---------------------------------------------------------------

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) @(posedge clk_sample);
  endtask

  task automatic apb_cycles(input int count);
    repeat (count) @(posedge clk_apb);
  endtask

  // One APB transfer. Ends early, with aborted set, if the APB reset arrives.
  // A transfer called right after another starts its setup phase at once.
  realtime apb_last_end = 0.0;

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    int waited;
    aborted = 1'b0;
    error = 1'b0;
    read_data = '0;
    if ($realtime - apb_last_end > 0.5) begin
      @(posedge clk_apb);
      #1;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= data;
    @(posedge clk_apb);
    #1;
    apb_penable <= 1'b1;
    waited = 0;
    forever begin
      @(posedge clk_apb);
      #1;
      if (!rst_apb_port_n) begin
        aborted = 1'b1;
        break;
      end
      if (seen_pready) begin
        break;
      end
      waited++;
      if (waited > 400) begin
        fail("APB transfer never completed");
        break;
      end
    end
    read_data = seen_prdata;
    error = seen_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_last_end = $realtime;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int number;
    test_writes++;
    number = test_writes;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
    if (error !== expect_error) begin
      fail($sformatf("write %0d to %h: pslverr %0d, expected %0d", number, address, error, expect_error));
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] read_data, output bit error);
    bit aborted;
    apb_transfer(1'b0, address, '0, read_data, error, aborted);
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input bit expect_error);
    logic [31:0] read_data;
    bit error;
    int number;
    test_reads++;
    number = test_reads;
    // CONFIG[1:0] reads the release's own butterfly units. The expected words of the tests give two,
    // because a release patch edits the CONFIG line of the registers test.
    if (address == 12'h004) begin
      expected[1:0] = BUTTERFLY_UNITS[1:0];
    end
    apb_read(address, read_data, error);
    if (error !== expect_error || read_data !== expected) begin
      fail($sformatf("read %0d of %h: %h err %0d, expected %h err %0d", number, address, read_data, error,
                     expected, expect_error));
    end
  endtask

  task automatic arm_capture;
    @(posedge clk_core);
    #1;
    start_pending <= 1'b1;
    core_cycles(2);
    #1;
    arm <= 1'b1;
    accepted_a.delete();
    accepted_b.delete();
    @(posedge clk_core);
    #1;
    arm <= 1'b0;
    start_pending <= 1'b0;
  endtask

  task automatic check_capture;
    for (int n = 0; n < 1024; n++) begin
      logic [31:0] a_word;
      logic [31:0] b_word;
      a_word = (n < 512) ? memory_a0[n % 512] : memory_a1[n % 512];
      b_word = (n % 2 == 0) ? memory_b_even[n / 2] : memory_b_odd[n / 2];
      if (a_word !== accepted_a[n]) begin
        fail($sformatf("A[%0d] %h, expected %h", n, a_word, accepted_a[n]));
      end
      if (b_word !== accepted_b[n]) begin
        fail($sformatf("B[%0d] %h, expected %h", n, b_word, accepted_b[n]));
      end
    end
  endtask

  // A full capture with the given offer rates and a lag of one port in sample cycles
  task automatic run_capture(input int a_percent, input int b_percent, input int a_lag, input int b_lag,
                             output int sample_cycles_taken);
    int done_before;
    int waited;
    done_before = done_count;
    a_offer_percent = a_percent;
    b_offer_percent = b_percent;
    arm_capture();
    fork
      begin
        sample_cycles(a_lag);
        a_drive = 1'b1;
      end
      begin
        sample_cycles(b_lag);
        b_drive = 1'b1;
      end
    join
    waited = 0;
    while (done_count == done_before && waited < 20000) begin
      @(posedge clk_sample);
      waited++;
    end
    sample_cycles_taken = waited;
    if (done_count != done_before + 1) begin
      fail("capture did not complete");
    end
    sample_cycles(20);
    a_drive = 1'b0;
    b_drive = 1'b0;
    if (accepted_a.size() != 1024 || accepted_b.size() != 1024) begin
      fail($sformatf("accepted %0d A and %0d B words", accepted_a.size(), accepted_b.size()));
    end
    if (!capture_complete || capture_filling) begin
      fail("status after capture");
    end
    if (sample_a_ready || sample_b_ready) begin
      fail("ready high after the window closed");
    end
    if (accepted_a.size() == 1024 && accepted_b.size() == 1024) begin
      check_capture();
    end
  endtask

  // ---------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONFIG = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] EVENTS = 12'h00C;
  localparam logic [11:0] IRQ_ENABLE = 12'h010;
  localparam logic [11:0] COMMAND = 12'h014;
  localparam logic [11:0] TAG = 12'h020;
  localparam logic [11:0] DELAY_FRAC = 12'h024;
  localparam logic [11:0] DELAY_INT = 12'h028;
  localparam logic [11:0] DELAY_RATE = 12'h02C;
  localparam logic [11:0] DELAY_ACCEL = 12'h030;
  localparam logic [11:0] DOPPLER_RATE = 12'h034;
  localparam logic [11:0] DOPPLER_STEP = 12'h038;
  localparam logic [11:0] ACCEL_STEP = 12'h03C;
  localparam logic [11:0] MAX_STEPS = 12'h040;
  localparam logic [11:0] HYPOTHESES = 12'h044;
  localparam logic [11:0] LAST_CYCLES = 12'h048;

  task automatic test_registers;
    logic [31:0] value;
    bit error;
    int pushes;
    $display("test registers");
    apb_expect(ID, 32'h4843_4146, 1'b0);
    apb_expect(CONFIG, 32'h0008_0202, 1'b0);
    apb_expect(HYPOTHESES, 32'h1234_5678, 1'b0);
    apb_expect(LAST_CYCLES, 32'd7472, 1'b0);
    apb_expect(12'h04C, 32'd0, 1'b1);
    apb_expect(12'h026, 32'd0, 1'b1);
    apb_write(ID, 32'hFFFF_FFFF, 1'b1);
    apb_write(12'h018, 32'h1, 1'b1);
    apb_write(TAG, 32'hFFFF_FFA5, 1'b0);
    apb_expect(TAG, 32'h0000_00A5, 1'b0);
    apb_write(DELAY_FRAC, 32'h89AB_CDEF, 1'b0);
    apb_write(DELAY_INT, 32'hFFFF_F812, 1'b0);
    apb_expect(DELAY_INT, 32'h0000_0812, 1'b0);
    apb_write(DELAY_RATE, 32'h1111_1111, 1'b0);
    apb_write(DELAY_ACCEL, 32'h2222_2222, 1'b0);
    apb_write(DOPPLER_RATE, 32'h3333_3333, 1'b0);
    apb_write(DOPPLER_STEP, 32'h4444_4444, 1'b0);
    apb_write(ACCEL_STEP, 32'h5555_5555, 1'b0);
    apb_write(MAX_STEPS, 32'hFFFF_FFFF, 1'b0);
    apb_expect(MAX_STEPS, 32'h0000_007F, 1'b0);
    apb_write(12'h029, 32'h0, 1'b1);
    apb_expect(DELAY_INT, 32'h0000_0812, 1'b0);

    // Push a search, then an arm's refusal on a full queue
    pushes = 0;
    fork
      begin
        apb_write(COMMAND, 32'd1, 1'b0);
      end
      begin
        repeat (200) begin
          @(posedge clk_core);
          if (command_push) begin
            pushes++;
            if (command_arm || command_tag != 8'hA5 || command_delay != 44'h812_89AB_CDEF
                || command_delay_rate != 32'h1111_1111 || command_delay_accel != 32'h2222_2222
                || command_doppler_rate != 32'h3333_3333 || command_doppler_step != 32'h4444_4444
                || command_accel_step != 32'h5555_5555 || command_max_steps != 7'h7F) begin
              fail("pushed fields");
            end
          end
        end
      end
    join
    if (pushes != 1) fail($sformatf("%0d pushes for one COMMAND write", pushes));
    apb_write(COMMAND, 32'd3, 1'b1);
    apb_write(COMMAND, 32'd0, 1'b1);
    apb_expect(EVENTS, 32'h0, 1'b0);
    queue_full = 1'b1;
    pushes = 0;
    fork
      apb_write(COMMAND, 32'd2, 1'b1);
      begin
        repeat (200) begin
          @(posedge clk_core);
          if (command_push) pushes++;
        end
      end
    join
    if (pushes != 0) fail("push on a full queue");
    queue_full = 1'b0;
    apb_expect(EVENTS, 32'h8, 1'b0);
    fork
      apb_write(COMMAND, 32'd2, 1'b0);
      begin
        repeat (200) begin
          @(posedge clk_core);
          if (command_push && !command_arm) fail("arm pushed as a search");
        end
      end
    join

    // Status, events and interrupt
    search_busy = 1'b1;
    queue_level = 2'd2;
    apb_expect(STATUS, 32'h0000_0024, 1'b0);
    search_busy = 1'b0;
    queue_level = 2'd0;
    @(posedge clk_core);
    #1;
    record_written <= 1'b1;
    @(posedge clk_core);
    #1;
    record_written <= 1'b0;
    apb_expect(EVENTS, 32'h9, 1'b0);
    apb_cycles(10);
    if (apb_irq) fail("irq with no enable");
    apb_write(IRQ_ENABLE, 32'h1, 1'b0);
    apb_cycles(10);
    if (!apb_irq) fail("irq missing");
    apb_write(EVENTS, 32'h1, 1'b0);
    apb_cycles(10);
    if (apb_irq) fail("irq after clear");
    apb_expect(EVENTS, 32'h8, 1'b0);
    apb_write(EVENTS, 32'hF, 1'b0);
    apb_expect(EVENTS, 32'h0, 1'b0);

    // An event in the cycle of its own clear stays set
    fork
      apb_write(EVENTS, 32'h1, 1'b0);
      begin
        do begin
          @(posedge clk_core);
        end while (!u_bridge.accept);
        #1;
        record_written <= 1'b1;
        @(posedge clk_core);
        #1;
        record_written <= 1'b0;
      end
    join
    apb_expect(EVENTS, 32'h1, 1'b0);
    apb_write(EVENTS, 32'h1, 1'b0);
    apb_expect(EVENTS, 32'h0, 1'b0);
    apb_write(IRQ_ENABLE, 32'hF, 1'b0);
    apb_expect(IRQ_ENABLE, 32'hF, 1'b0);
    apb_read(COMMAND, value, error);
    if (error || value != 0) fail("COMMAND read");
  endtask

  task automatic test_pairing;
    int taken;
    $display("test pairing");
    if (sample_a_ready || sample_b_ready) fail("ready before any arm");
    run_capture(70, 50, 0, 37, taken);
    run_capture(100, 100, 23, 0, taken);
    $display("  gapless capture took %0d sample cycles", taken);
    if (taken > 1024 + 40) fail("gapless capture too slow");
    run_capture(100, 100, 0, 5, taken);
    run_capture(30, 90, 0, 200, taken);
    run_capture(95, 20, 3, 0, taken);
    apb_expect(STATUS, 32'h0000_0001, 1'b0);
    apb_expect(EVENTS, 32'h2, 1'b0);
    apb_write(EVENTS, 32'hF, 1'b0);
  endtask

  // Sample reset at each offset after a write pointer change
  task automatic test_sample_reset;
    int taken;
    $display("test sample reset during pointer transfers");
    for (int step = 0; step < 64; step++) begin
      int aborted_before;
      aborted_before = aborted_count;
      a_offer_percent = 80;
      b_offer_percent = 80;
      arm_capture();
      a_drive = 1'b1;
      b_drive = 1'b1;
      sample_cycles(40 + step % 7);
      @(u_fifo.write_gray);
      #(step * 1.1);
      rst_sample_port_n = 1'b0;
      #210;
      rst_sample_port_n = 1'b1;
      a_drive = 1'b0;
      b_drive = 1'b0;
      sample_cycles(6);
      if (aborted_count != aborted_before + 1) fail($sformatf("step %0d: no abort", step));
      if (capture_complete || capture_filling || capture_busy) fail($sformatf("step %0d: status", step));
      if (pair_valid) fail($sformatf("step %0d: pair offered after the reset", step));
    end
    apb_expect(STATUS, 32'h0000_0000, 1'b0);
    apb_expect(EVENTS, 32'h4, 1'b0);
    apb_write(EVENTS, 32'hF, 1'b0);

    // Sample reset while the arm request is still on its way
    for (int step = 0; step < 12; step++) begin
      int aborted_before;
      aborted_before = aborted_count;
      arm_capture();
      core_cycles(step);
      rst_sample_port_n = 1'b0;
      #210;
      rst_sample_port_n = 1'b1;
      sample_cycles(10);
      if (aborted_count != aborted_before + 1) fail($sformatf("early step %0d: no abort", step));
      if (sample_a_ready || sample_b_ready) fail($sformatf("early step %0d: window open after the reset", step));
    end

    // Arm during a sample reset
    rst_sample_port_n = 1'b0;
    sample_cycles(2);
    begin
      int aborted_before;
      aborted_before = aborted_count;
      arm_capture();
      core_cycles(20);
      if (aborted_count != aborted_before + 1) fail("arm in sample reset not aborted");
    end
    sample_cycles(4);
    rst_sample_port_n = 1'b1;
    sample_cycles(10);
    if (sample_a_ready || sample_b_ready) fail("window opened by a cancelled arm");
    run_capture(90, 90, 2, 0, taken);
  endtask

  // Completion is blocked in the cycle the sample reset level arrives
  bit expect_abort = 1'b0;

  always @(posedge clk_core) begin
    if (started && expect_abort && capture_done) begin
      fail("capture completed with the sample reset level active");
    end
    expect_abort <= capture_filling && sample_reset_active;
  end

  task automatic test_sample_reset_at_end;
    int completed;
    int aborted;
    $display("test sample reset at the end of a capture");
    completed = 0;
    aborted = 0;
    for (int step = 0; step < 80; step++) begin
      int done_before;
      int aborted_before;
      done_before = done_count;
      aborted_before = aborted_count;
      a_offer_percent = 100;
      b_offer_percent = 100;
      arm_capture();
      a_drive = 1'b1;
      b_drive = 1'b1;
      wait (u_fifo.pair_count == 11'd1024);
      #(step * 1.3);
      rst_sample_port_n = 1'b0;
      #210;
      rst_sample_port_n = 1'b1;
      a_drive = 1'b0;
      b_drive = 1'b0;
      sample_cycles(6);
      completed += done_count - done_before;
      aborted += aborted_count - aborted_before;
      if (done_count - done_before + aborted_count - aborted_before != 1) begin
        fail($sformatf("end step %0d: %0d done, %0d aborted", step, done_count - done_before,
                       aborted_count - aborted_before));
      end
      if (capture_complete != (done_count != done_before)) fail("complete flag");
    end
    $display("  %0d completed, %0d aborted", completed, aborted);
    apb_write(EVENTS, 32'hF, 1'b0);
  endtask

  // Core reset in mid-capture closes the window
  task automatic test_core_reset_capture;
    int taken;
    $display("test core reset during a capture");
    a_offer_percent = 90;
    b_offer_percent = 90;
    arm_capture();
    a_drive = 1'b1;
    b_drive = 1'b1;
    sample_cycles(300);
    rst_core_port_n = 1'b0;
    sample_cycles(4);
    if (sample_a_ready || sample_b_ready) fail("ready high during a core reset");
    #100;
    rst_core_port_n = 1'b1;
    sample_cycles(20);
    if (sample_a_ready || sample_b_ready) fail("ready high after a core reset");
    if (capture_complete || capture_filling) fail("capture status after a core reset");
    a_drive = 1'b0;
    b_drive = 1'b0;
    sample_cycles(4);

    // Core reset at each write pointer value, with both ports streaming
    for (int step = 0; step < 32; step++) begin
      a_offer_percent = 100;
      b_offer_percent = 100;
      arm_capture();
      a_drive = 1'b1;
      b_drive = 1'b1;
      sample_cycles(100 + step);
      #(step * 0.7);
      rst_core_port_n = 1'b0;
      sample_cycles(4);
      if (sample_a_ready || sample_b_ready) fail("ready high during a core reset");
      #100;
      rst_core_port_n = 1'b1;
      a_drive = 1'b0;
      b_drive = 1'b0;
      sample_cycles(10);
    end
    run_capture(90, 90, 0, 3, taken);
  endtask

  // APB transfer with a core reset asserted at a swept offset from its start
  task automatic test_apb_core_reset;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int open_errors;
    int release_errors;
    open_errors = 0;
    release_errors = 0;
    $display("test APB transfers across core resets");
    for (int step = 0; step < 96; step++) begin
      int completions_before;
      apb_write(DELAY_FRAC, 32'h0BAD_0000 + step, 1'b0);
      if (step % 2 == 1) begin
        apb_expect(ID, 32'h4843_4146, 1'b0);
      end
      completions_before = apb_completions;
      fork
        apb_transfer(step % 2 == 0, (step % 2 == 0) ? DELAY_RATE : ID, 32'hC0DE_0000 + step,
                     read_data, error, aborted);
        begin
          @(posedge clk_apb);
          #(step * 2.3);
          rst_core_port_n = 1'b0;
        end
      join
      if (apb_completions != completions_before + 1) fail($sformatf("step %0d: %0d completions", step,
                                                               apb_completions - completions_before));
      if (error && read_data != 0) fail("error answer with data");
      if (!error && step % 2 == 1 && read_data != 32'h4843_4146) fail("read across a core reset");
      open_errors += int'(error);

      // In reset: an error at once, no effect
      apb_expect(ID, 32'h0, 1'b1);
      apb_write(TAG, 32'h77, 1'b1);
      #200;

      // Transfer launched around the release
      completions_before = apb_completions;
      fork
        begin
          #((step % 64) * 3.1);
          apb_transfer(1'b1, TAG, 32'h40 + step, read_data, error, aborted);
        end
        begin
          #40;
          rst_core_port_n = 1'b1;
        end
      join
      if (apb_completions != completions_before + 1) fail($sformatf("release step %0d: completions", step));

      release_errors += int'(error);

      // The bridge answers as in reset until the released level has crossed
      apb_cycles(8);
      apb_expect(DELAY_RATE, 32'h0, 1'b0);
      apb_expect(DELAY_FRAC, 32'h0, 1'b0);
      apb_expect(TAG, error ? 32'h0 : 32'h40 + step, 1'b0);
      apb_cycles(step % 3);
    end
    $display("  open at reset: %0d of 96 ended in error; across release: %0d of 96", open_errors, release_errors);
  endtask

  // APB reset alone, swept over a write transfer
  task automatic test_apb_reset;
    logic [31:0] read_data;
    bit error;
    bit aborted;
    int pushes;
    $display("test APB reset alone");
    for (int step = 0; step < 64; step++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      old_value = $urandom;
      new_value = ~old_value;
      apb_write(DOPPLER_STEP, old_value, 1'b0);
      fork
        apb_transfer(1'b1, DOPPLER_STEP, new_value, read_data, error, aborted);
        begin
          @(posedge clk_apb);
          #(step * 3.3);
          rst_apb_port_n = 1'b0;
          apb_psel <= 1'b0;
          apb_penable <= 1'b0;
        end
      join
      #1;
      if (apb_irq) fail("irq high in APB reset");
      #210;
      rst_apb_port_n = 1'b1;

      // First access right after the release
      apb_read(DOPPLER_STEP, read_data, error);
      if (error) fail($sformatf("step %0d: error after APB reset", step));
      if (read_data !== old_value && read_data !== new_value) begin
        fail($sformatf("step %0d: DOPPLER_STEP %h, neither %h nor %h", step, read_data, old_value, new_value));
      end
    end
  endtask

  // Result port with random back-pressure
  task automatic test_results;
    logic [63:0] expected [$];
    int received;
    int sent;
    $display("test result back-pressure");
    received = 0;
    sent = 0;
    fork
      begin
        while (sent < 3000) begin
          @(posedge clk_core);
          #1;
          if (result_push && !seen_result_full) begin
            expected.push_back(result_push_data);
            sent++;
          end
          result_push <= ($urandom_range(99) < 60) && sent < 3000;
          result_push_data <= {$urandom, $urandom};
        end
        @(posedge clk_core);
        #1;
        result_push <= 1'b0;
      end
      begin
        logic        last_valid;
        logic        last_ready;
        logic [63:0] last_data;
        last_valid = 1'b0;
        last_ready = 1'b0;
        last_data = '0;
        while (received < 3000) begin
          @(posedge clk_core);
          #1;
          if (last_valid && !last_ready && (!seen_result_valid || seen_result_data !== last_data)) begin
            fail("result word changed while held");
          end
          if (seen_result_valid && result_ready) begin
            if (expected.size() == 0) begin
              fail("result word that was never pushed");
            end else if (seen_result_data !== expected.pop_front()) begin
              fail("result word out of order");
            end
            received++;
          end
          last_valid = seen_result_valid;
          last_ready = result_ready;
          last_data = seen_result_data;
          result_ready <= ($urandom_range(99) < ((received / 500) % 2 == 0 ? 30 : 90));
        end
      end
    join
    @(posedge clk_core);
    #1;
    result_ready <= 1'b0;
    core_cycles(4);
    if (result_valid) fail("result left over");

    // A core reset drops the port
    result_push <= 1'b1;
    core_cycles(3);
    result_push <= 1'b0;
    rst_core_port_n = 1'b0;
    #1;
    if (result_valid) fail("result_valid in core reset");
    #210;
    rst_core_port_n = 1'b1;
    core_cycles(4);
    if (result_valid) fail("result_valid after core reset");
  endtask

  task automatic test_reset_synchronizer;
    $display("test reset synchronizer");
    @(posedge clk_core);
    #1;
    scan_reset_port_n = 1'b1;
    #1;
    if (scan_reset_n) fail("reset released without a clock edge");
    core_cycles(1);
    #1;
    if (scan_reset_n) fail("reset released after one edge");
    core_cycles(1);
    #1;
    if (!scan_reset_n) fail("reset not released after two edges");
    scan_reset_port_n = 1'b0;
    #1;
    if (scan_reset_n) fail("reset not asserted at once");
    scan_mode = 1'b1;
    scan_reset_port_n = 1'b1;
    #1;
    if (!scan_reset_n) fail("scan_mode does not bypass the synchronizer");
    scan_mode = 1'b0;
  endtask

  initial begin
    if (BUTTERFLY_UNITS != 1 && BUTTERFLY_UNITS != 2) begin
      $display("BENCH FAIL: BUTTERFLY_UNITS is %0d, the run must give 1 or 2", BUTTERFLY_UNITS);
      $finish;
    end
    #205;
    rst_core_port_n = 1'b1;
    rst_sample_port_n = 1'b1;
    rst_apb_port_n = 1'b1;
    core_cycles(10);
    started = 1'b1;
    begin_test("reset_synchronizer");
    test_reset_synchronizer();
    begin_test("registers");
    test_registers();
    begin_test("pairing");
    test_pairing();
    begin_test("sample_reset");
    test_sample_reset();
    begin_test("sample_reset_at_end");
    test_sample_reset_at_end();
    begin_test("core_reset_capture");
    test_core_reset_capture();
    begin_test("apb_core_reset");
    test_apb_core_reset();
    begin_test("apb_reset");
    test_apb_reset();
    begin_test("results");
    test_results();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
