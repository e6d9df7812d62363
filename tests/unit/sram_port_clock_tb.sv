// Unit testbench for the clock gates of the SRAM wrappers' ports and read capture
`timescale 1ns / 1ps

module sram_port_clock_lane #(
  parameter int DEPTH = 512,
  parameter bit PORT0_READ = 1'b1,
  parameter int CYCLES = 2000
) (
  input  logic clk,
  output int   errors,
  output bit   finished,
  output bit   complete
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);
  localparam int WORDS = 16;

  logic                    test_enable = 1'b0;
  logic                    port0_enable = 1'b0;
  logic                    port0_write = 1'b0;
  logic [3:0]              port0_byte_mask = '0;
  logic [ADDRESS_BITS-1:0] port0_address = '0;
  logic [31:0]             port0_write_data = '0;
  logic [31:0]             port0_read_data;
  logic                    port1_enable = 1'b0;
  logic [ADDRESS_BITS-1:0] port1_address = '0;
  logic [31:0]             port1_read_data;

  if (DEPTH == 512) begin : g_memory
    caf_sram_512x32 #(
      .PORT0_READ (PORT0_READ)
    ) u_wrapper (
      .clk              (clk),
      .test_enable      (test_enable),
      .port0_enable     (port0_enable),
      .port0_write      (port0_write),
      .port0_byte_mask  (port0_byte_mask),
      .port0_address    (port0_address),
      .port0_write_data (port0_write_data),
      .port0_read_data  (port0_read_data),
      .port1_enable     (port1_enable),
      .port1_address    (port1_address),
      .port1_read_data  (port1_read_data)
    );
  end else begin : g_memory
    caf_sram_256x32 #(
      .PORT0_READ (PORT0_READ)
    ) u_wrapper (
      .clk              (clk),
      .test_enable      (test_enable),
      .port0_enable     (port0_enable),
      .port0_write      (port0_write),
      .port0_byte_mask  (port0_byte_mask),
      .port0_address    (port0_address),
      .port0_write_data (port0_write_data),
      .port0_read_data  (port0_read_data),
      .port1_enable     (port1_enable),
      .port1_address    (port1_address),
      .port1_read_data  (port1_read_data)
    );
  end

  // edge counters at the macro's clock pins and the capture flops' clocks
  int port_edges [2] = '{0, 0};
  int capture_edges [2][8] = '{default: '{default: 0}};

  always @(posedge g_memory.u_wrapper.u_macro.clk0) port_edges[0]++;
  always @(posedge g_memory.u_wrapper.u_macro.clk1) port_edges[1]++;

  for (genvar nibble = 0; nibble < 8; nibble++) begin : g_nibble
    always @(posedge g_memory.u_wrapper.g_nibble[nibble].port1_capture_clk) capture_edges[1][nibble]++;

    if (PORT0_READ) begin : g_port0
      always @(posedge g_memory.u_wrapper.g_nibble[nibble].g_port0.port0_capture_clk) capture_edges[0][nibble]++;
    end
  end

  // bench state
  string       name;
  int          checks [string];
  logic [31:0] memory [WORDS];
  int          seen_port_edges [2];
  int          seen_capture_edges [2][8];
  logic [31:0] held_data [2];

  // the edge just passed, and the one before it
  bit          edge_test_enable;
  bit          edge_select [2];
  bit          edge_read [2];
  logic [31:0] edge_word [2];
  bit          last_read [2];
  logic [31:0] last_word [2];

  function automatic logic [ADDRESS_BITS-1:0] word_address(input int index);
    return index < WORDS / 2 ? ADDRESS_BITS'(index) : ADDRESS_BITS'(DEPTH - WORDS + index);
  endfunction

  task automatic fail(input string check, input string message);
    errors++;
    $error("%s %s: %s", name, check, message);
  endtask

  // Inputs of the next cycle. The fill writes every word once. A port 1 read never takes the word that
  // port 0 writes in the same cycle, because the macro leaves that result undefined.
  task automatic drive(input bit test_mode, input int fill_index);
    int index0;
    int index1;
    bit select0;
    bit write0;
    bit select1;
    logic [3:0] mask;
    logic [31:0] data;

    if (fill_index >= 0) begin
      select0 = 1'b1;
      write0 = 1'b1;
      index0 = fill_index;
      mask = 4'hf;
      select1 = 1'b0;
      index1 = 0;
    end else begin
      select0 = $urandom_range(99) < 40;
      write0 = PORT0_READ ? 1'($urandom_range(1)) : 1'b1;
      index0 = $urandom_range(WORDS - 1);
      mask = 4'($urandom_range(15));
      select1 = $urandom_range(99) < 40;
      index1 = $urandom_range(WORDS - 1);
      if (select0 && write0 && index1 == index0) index1 = (index1 + 1) % WORDS;
    end
    data = $urandom;

    test_enable = test_mode;
    port0_enable = select0;
    port0_write = write0;
    port0_byte_mask = mask;
    port0_address = word_address(index0);
    port0_write_data = data;
    port1_enable = select1;
    port1_address = word_address(index1);

    last_read = edge_read;
    last_word = edge_word;
    edge_test_enable = test_mode;
    edge_select[0] = select0;
    edge_select[1] = select1;
    edge_read[0] = select0 && !write0;
    edge_read[1] = select1;
    edge_word[0] = memory[index0];
    edge_word[1] = memory[index1];

    if (select0 && write0) begin
      for (int byte_index = 0; byte_index < 4; byte_index++) begin
        if (mask[byte_index]) memory[index0][byte_index*8 +: 8] = data[byte_index*8 +: 8];
      end
    end
  endtask

  function automatic string port_case(input int port);
    return edge_test_enable ? "test" : edge_select[port] ? "selected" : "idle";
  endfunction

  function automatic string capture_case(input int port);
    return last_read[port] ? "after read" : edge_test_enable ? "test" : "no read";
  endfunction

  // Checks of the window from the last falling edge to this one, which holds one rising edge
  task automatic check(input int cycle);
    int edges;
    int expected;
    logic [31:0] read_data [2];

    read_data[0] = port0_read_data;
    read_data[1] = port1_read_data;

    // macro clocks
    for (int port = 0; port < 2; port++) begin
      expected = int'(edge_test_enable || edge_select[port]);
      edges = port_edges[port] - seen_port_edges[port];
      seen_port_edges[port] = port_edges[port];
      checks[$sformatf("port%0d clock, %s", port, port_case(port))]++;
      if (port == 0) begin
        port0_clock_edges: assert (edges == expected)
          else fail("port0_clock_edges", $sformatf("cycle %0d: %0d edges at clk0, expected %0d (%s)", cycle, edges,
                    expected, port_case(port)));
      end else begin
        port1_clock_edges: assert (edges == expected)
          else fail("port1_clock_edges", $sformatf("cycle %0d: %0d edges at clk1, expected %0d (%s)", cycle, edges,
                    expected, port_case(port)));
      end
    end

    // capture clocks, one gate for every four bits
    for (int port = 0; port < 2; port++) begin
      if (port == 0 && !PORT0_READ) continue;
      expected = int'(edge_test_enable || last_read[port]);
      checks[$sformatf("port%0d capture, %s", port, capture_case(port))]++;
      for (int nibble = 0; nibble < 8; nibble++) begin
        edges = capture_edges[port][nibble] - seen_capture_edges[port][nibble];
        seen_capture_edges[port][nibble] = capture_edges[port][nibble];
        if (port == 0) begin
          port0_capture_edges: assert (edges == expected)
            else fail("port0_capture_edges", $sformatf("cycle %0d: nibble %0d clocked %0d times, expected %0d (%s)", cycle,
                      nibble, edges, expected, capture_case(port)));
        end else begin
          port1_capture_edges: assert (edges == expected)
            else fail("port1_capture_edges", $sformatf("cycle %0d: nibble %0d clocked %0d times, expected %0d (%s)", cycle,
                      nibble, edges, expected, capture_case(port)));
        end
      end
    end

    // read data
    for (int port = 0; port < 2; port++) begin
      if (port == 0 && !PORT0_READ) begin
        checks["port0 read data, none"]++;
        port0_no_capture: assert (read_data[0] === '0)
          else fail("port0_no_capture", $sformatf("cycle %0d: port0_read_data %h on a write-only port", cycle, read_data[0]));
        continue;
      end
      if (last_read[port]) begin
        checks[$sformatf("port%0d read data, word", port)]++;
        read_word: assert (read_data[port] === last_word[port])
          else fail("read_word", $sformatf("cycle %0d: port%0d_read_data %h, the word written is %h", cycle, port,
                    read_data[port], last_word[port]));
      end else if (!edge_test_enable) begin
        checks[$sformatf("port%0d read data, held", port)]++;
        read_hold: assert (read_data[port] === held_data[port])
          else fail("read_hold", $sformatf("cycle %0d: port%0d_read_data %h changed from %h with no read", cycle, port,
                    read_data[port], held_data[port]));
      end
      held_data[port] = read_data[port];
    end
  endtask

  initial begin
    string required [$];
    int total;

    name = $sformatf("caf_sram_%0dx32 PORT0_READ=%0d", DEPTH, PORT0_READ);
    errors = 0;
    finished = 1'b0;
    complete = 1'b0;
    edge_read = '{1'b0, 1'b0};
    edge_word = '{'0, '0};
    foreach (memory[index]) memory[index] = 'x;

    // idle start, so that every gate's latch and the capture enables are known
    repeat (4) @(negedge clk);
    seen_port_edges = port_edges;
    seen_capture_edges = capture_edges;
    held_data[0] = port0_read_data;
    held_data[1] = port1_read_data;

    // fill, then random cycles with test_enable low, high and low again
    total = WORDS + CYCLES + CYCLES / 4 + CYCLES / 4;
    for (int cycle = 0; cycle < total; cycle++) begin
      if (cycle < WORDS) drive(1'b0, cycle);
      else if (cycle < WORDS + CYCLES) drive(1'b0, -1);
      else if (cycle < WORDS + CYCLES + CYCLES / 4) drive(1'b1, -1);
      else drive(1'b0, -1);
      @(negedge clk);
      check(cycle);
    end

    // Every kind of check must have run, or the lane is incomplete.
    for (int port = 0; port < 2; port++) begin
      required.push_back($sformatf("port%0d clock, selected", port));
      required.push_back($sformatf("port%0d clock, idle", port));
      required.push_back($sformatf("port%0d clock, test", port));
      if (port == 1 || PORT0_READ) begin
        required.push_back($sformatf("port%0d capture, after read", port));
        required.push_back($sformatf("port%0d capture, no read", port));
        required.push_back($sformatf("port%0d capture, test", port));
        required.push_back($sformatf("port%0d read data, word", port));
        required.push_back($sformatf("port%0d read data, held", port));
      end else begin
        required.push_back("port0 read data, none");
      end
    end

    complete = 1'b1;
    foreach (required[index]) begin
      if (!checks.exists(required[index]) || checks[required[index]] == 0) begin
        $display("%s: check never ran: %s", name, required[index]);
        complete = 1'b0;
      end
    end
    foreach (checks[kind]) $display("%s: %s, %0d cycles", name, kind, checks[kind]);
    finished = 1'b1;
  end

endmodule

module sram_port_clock_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  int errors [4];
  bit finished [4];
  bit complete [4];

  sram_port_clock_lane #(.DEPTH (512), .PORT0_READ (1'b1)) u_capture_read (
    .clk (clk), .errors (errors[0]), .finished (finished[0]), .complete (complete[0])
  );

  sram_port_clock_lane #(.DEPTH (512), .PORT0_READ (1'b0)) u_capture_write (
    .clk (clk), .errors (errors[1]), .finished (finished[1]), .complete (complete[1])
  );

  sram_port_clock_lane #(.DEPTH (256), .PORT0_READ (1'b1)) u_bank_read (
    .clk (clk), .errors (errors[2]), .finished (finished[2]), .complete (complete[2])
  );

  sram_port_clock_lane #(.DEPTH (256), .PORT0_READ (1'b0)) u_bank_write (
    .clk (clk), .errors (errors[3]), .finished (finished[3]), .complete (complete[3])
  );

  initial begin
    int total_errors;
    bit all_complete;

    wait (finished[0] && finished[1] && finished[2] && finished[3]);
    total_errors = errors.sum();
    all_complete = complete[0] && complete[1] && complete[2] && complete[3];
    if (total_errors == 0 && all_complete) begin
      $display("PASS");
    end else begin
      $error("FAIL: %0d errors, every check ran: %0d", total_errors, all_complete);
    end
    $finish;
  end

  initial begin
    #1ms;
    $fatal(1, "FAIL: watchdog");
  end

endmodule
