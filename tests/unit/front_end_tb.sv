`timescale 1ns/1ps
// Unit testbench of caf_front_end against the reference model's words.
module front_end_tb;

  localparam int MAX_CYCLES = 1048;

  logic clk = 1'b0;
  logic rst_n = 1'b1;

  always #6 clk = ~clk;

  // front end
  logic        start = 1'b0;
  logic        zoom = 1'b0;
  logic [43:0] delay = '0;
  logic [31:0] delay_rate = '0;
  logic [31:0] delay_accel = '0;
  logic [31:0] doppler = '0;
  logic [9:0]  coarse_peak = '0;
  logic        busy;
  logic        done;
  logic        a_read;
  logic [9:0]  a_address;
  logic [31:0] a0_read_data;
  logic [31:0] a1_read_data;
  logic        b_read;
  logic [8:0]  b_even_address0;
  logic [8:0]  b_even_address1;
  logic [8:0]  b_odd_address0;
  logic [8:0]  b_odd_address1;
  logic [31:0] b_even_read_data0;
  logic [31:0] b_even_read_data1;
  logic [31:0] b_odd_read_data0;
  logic [31:0] b_odd_read_data1;
  logic        load_valid;
  logic [9:0]  load_address;
  logic [31:0] load_data;
  logic [31:0] unused_a0;
  logic [31:0] unused_a1;

  // clock gate as the integrator builds it, or an open clock
  logic gated = 1'b0;
  logic start_pending = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_open = 1'b0;
  logic front_end_clk;

  always @(posedge clk) begin
    gate_enable <= busy || start_pending;
  end

  always @(negedge clk) begin
    gate_open <= gate_enable;
  end

  assign front_end_clk = clk && (gate_open || !gated);

  caf_front_end dut (.clk(front_end_clk), .*);

  // capture memories
  caf_sram_512x32 u_capture_a0 (
    .clk (clk), .port0_enable (1'b0), .port0_write (1'b0), .port0_byte_mask (4'h0),
    .port0_address (9'd0), .port0_write_data ('0), .port0_read_data (unused_a0),
    .port1_enable (a_read && !a_address[9]), .port1_address (a_address[8:0]),
    .port1_read_data (a0_read_data)
  );

  caf_sram_512x32 u_capture_a1 (
    .clk (clk), .port0_enable (1'b0), .port0_write (1'b0), .port0_byte_mask (4'h0),
    .port0_address (9'd0), .port0_write_data ('0), .port0_read_data (unused_a1),
    .port1_enable (a_read && a_address[9]), .port1_address (a_address[8:0]),
    .port1_read_data (a1_read_data)
  );

  caf_sram_512x32 u_capture_b_even (
    .clk (clk), .port0_enable (b_read), .port0_write (1'b0), .port0_byte_mask (4'h0),
    .port0_address (b_even_address0), .port0_write_data ('0), .port0_read_data (b_even_read_data0),
    .port1_enable (b_read), .port1_address (b_even_address1), .port1_read_data (b_even_read_data1)
  );

  caf_sram_512x32 u_capture_b_odd (
    .clk (clk), .port0_enable (b_read), .port0_write (1'b0), .port0_byte_mask (4'h0),
    .port0_address (b_odd_address0), .port0_write_data ('0), .port0_read_data (b_odd_read_data0),
    .port1_enable (b_read), .port1_address (b_odd_address1), .port1_read_data (b_odd_read_data1)
  );


  // case data
  logic [31:0] capture_a [1024];
  logic [31:0] capture_b [1024];
  logic [43:0] parameters [5];
  logic [31:0] expected [1024];

  string       folder;
  int          cases;
  int          failures = 0;
  int          mismatches;
  int          words;
  int          done_pulses;
  int          expected_words;
  int          cycle = 0;
  int          start_cycle;
  int          done_cycle;
  int          b_reads;
  int          a_reads;
  int          longest = 0;
  logic        checking = 1'b0;

  int          front_end_edges = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge front_end_clk) begin
    front_end_edges <= front_end_edges + 1;
  end

  // load word monitor
  always @(posedge clk) begin
    if (checking) begin
      if (b_read) begin
        b_reads++;
      end
      if (a_read) begin
        a_reads++;
      end
      if (load_valid) begin
        if (load_address != 10'(words)) begin
          $display("ERROR: word %0d at address %0d", words, load_address);
          mismatches++;
        end else if (load_data !== expected[words]) begin
          if (mismatches < 10) begin
            $display("ERROR: word %0d is %08h, expected %08h", words, load_data, expected[words]);
          end
          mismatches++;
        end
        words++;
      end
      if (done) begin
        done_pulses++;
        done_cycle = cycle;
        if (!load_valid || words != expected_words) begin
          $display("ERROR: done with word %0d", words);
          mismatches++;
        end
      end
      if (!busy && (load_valid || done)) begin
        $display("ERROR: output while not busy");
        mismatches++;
      end
    end
  end

  task automatic run_pass(input int number, input bit zoom_pass);
    string name;
    name = zoom_pass ? "zoom" : "coarse";
    $readmemh($sformatf("%s/case%0d_%s.hex", folder, number, name), expected);
    expected_words = zoom_pass ? 128 : 1024;
    mismatches = 0;
    words = 0;
    done_pulses = 0;
    b_reads = 0;
    a_reads = 0;
    zoom = zoom_pass;
    delay = parameters[0];
    delay_rate = parameters[1][31:0];
    delay_accel = parameters[2][31:0];
    doppler = parameters[3][31:0];
    coarse_peak = parameters[4][9:0];
    checking = 1'b1;

    @(negedge clk);
    start_pending = 1'b1;
    repeat (2) @(negedge clk);
    start = 1'b1;
    @(posedge clk);
    start_cycle = cycle;
    @(negedge clk);
    start = 1'b0;
    start_pending = 1'b0;
    while (busy) begin
      @(negedge clk);
      if (cycle - start_cycle > 2 * MAX_CYCLES) begin
        $display("ERROR: pass does not end");
        break;
      end
    end
    repeat (30) @(negedge clk);
    checking = 1'b0;

    if (words != expected_words) begin
      $display("ERROR: %0d words, expected %0d", words, expected_words);
      mismatches++;
    end
    if (done_pulses != 1) begin
      $display("ERROR: %0d done pulses", done_pulses);
      mismatches++;
    end
    if (b_reads != 1024 || a_reads != 1024) begin
      $display("ERROR: %0d B reads and %0d A reads", b_reads, a_reads);
      mismatches++;
    end
    if (done_cycle - start_cycle > MAX_CYCLES) begin
      $display("ERROR: %0d cycles from start to done", done_cycle - start_cycle);
      mismatches++;
    end
    if (done_cycle - start_cycle > longest) begin
      longest = done_cycle - start_cycle;
    end
    $display("case %0d %s: %0d words, %0d mismatches, %0d cycles from start to done, %0d front end clock edges in all",
             number, name, words, mismatches, done_cycle - start_cycle, front_end_edges);
    if (mismatches != 0) begin
      failures++;
    end
  endtask

  initial begin
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER");
    end
    if (!$value$plusargs("count=%d", cases)) begin
      $fatal(1, "no +count=N");
    end
    gated = $test$plusargs("gated");

    // The gated clock is stopped in reset, so only the falling edge of the
    // reset clears the control flops.
    #1 rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int number = 0; number < cases; number++) begin
      $readmemh($sformatf("%s/case%0d_a.hex", folder, number), capture_a);
      $readmemh($sformatf("%s/case%0d_b.hex", folder, number), capture_b);
      $readmemh($sformatf("%s/case%0d_parameters.hex", folder, number), parameters);
      for (int word = 0; word < 512; word++) begin
        u_capture_a0.u_macro.mem[word] = capture_a[word];
        u_capture_a1.u_macro.mem[word] = capture_a[512 + word];
        u_capture_b_even.u_macro.mem[word] = capture_b[2 * word];
        u_capture_b_odd.u_macro.mem[word] = capture_b[2 * word + 1];
      end
      run_pass(number, 1'b0);
      run_pass(number, 1'b1);
    end

    $display("%0d passed, %0d failed", 2 * cases - failures, failures);
    $display("longest pass: %0d cycles from start to done", longest);
    if (failures != 0) begin
      $fatal(1, "front end test failed");
    end
    $finish;
  end

endmodule
