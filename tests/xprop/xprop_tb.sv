// Four-state check of the gate-level netlist from an all-unknown start
`timescale 1ns/1ps
module xprop_tb;

  logic        clk_core = 0;
  logic        clk_sample = 0;
  logic        clk_apb = 0;
  logic        rst_core_n = 0;
  logic        rst_sample_n = 0;
  logic        rst_apb_n = 0;

  logic        sample_a_valid = 0;
  logic [31:0] sample_a_data = 0;
  logic        sample_b_valid = 0;
  logic [31:0] sample_b_data = 0;
  wire         sample_a_ready;
  wire         sample_b_ready;

  logic        result_ready = 0;
  wire         result_valid;
  wire  [63:0] result_data;

  logic        apb_psel = 0;
  logic        apb_penable = 0;
  logic        apb_pwrite = 0;
  logic [11:0] apb_paddr = 0;
  logic [31:0] apb_pwdata = 0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  hongze_caf dut (.*);

  // The phases are staggered so that no two clocks share an edge at the start.
  initial #3 forever #6 clk_core = ~clk_core;
  initial #7 forever #20 clk_sample = ~clk_sample;
  initial #1 forever #10 clk_apb = ~clk_apb;

  int unsigned reset_ns = 200;
  int unsigned idle_ns = 3000;
  bit checking = 0;
  int unsigned unknown_count = 0;
  int unsigned result_words = 0;
  int unsigned apb_reads = 0;
  int unsigned failures = 0;

  int unsigned unknown_by_name [string];
  time first_unknown [string];

  task automatic report_unknown(input string name, input string value);
    unknown_count++;
    if (!unknown_by_name.exists(name)) begin
      unknown_by_name[name] = 0;
      first_unknown[name] = $time;
    end
    unknown_by_name[name]++;
    if (unknown_count <= 20) begin
      $display("%t: %s unknown (%s)", $time, name, value);
    end
  endtask

  // control outputs, sampled away from their own clock's rising edge
  always @(negedge clk_sample) begin
    if (checking) begin
      if ($isunknown(sample_a_ready)) report_unknown("sample_a_ready", $sformatf("%b", sample_a_ready));
      if ($isunknown(sample_b_ready)) report_unknown("sample_b_ready", $sformatf("%b", sample_b_ready));
    end
  end

  always @(negedge clk_core) begin
    if (checking) begin
      if ($isunknown(result_valid)) report_unknown("result_valid", $sformatf("%b", result_valid));
      if ($isunknown(scan_out)) report_unknown("scan_out", $sformatf("%b", scan_out));
      if (result_valid === 1'b1 && $isunknown(result_data)) begin
        report_unknown("result_data", $sformatf("%h", result_data));
      end
    end
  end

  always @(negedge clk_apb) begin
    if (checking) begin
      if ($isunknown(apb_pready)) report_unknown("apb_pready", $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) report_unknown("apb_pslverr", $sformatf("%b", apb_pslverr));
      if ($isunknown(apb_irq)) report_unknown("apb_irq", $sformatf("%b", apb_irq));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata)) begin
        report_unknown("apb_prdata", $sformatf("%h", apb_prdata));
      end
    end
  end

  always @(posedge clk_core) begin
    if (checking && result_valid === 1'b1 && result_ready) begin
      result_words++;
      $display("%t: result word %h", $time, result_data);
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int unsigned waited;
    @(posedge clk_apb);
    #2;
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(posedge clk_apb);
    #2;
    apb_penable = 1;
    waited = 0;
    forever begin
      @(posedge clk_apb);
      if (apb_pready === 1'b1 || waited > 400) break;
      waited++;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    if (apb_pready !== 1'b1) begin
      $display("%t: APB transfer to %h hung", $time, address);
      failures++;
    end
    #2;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
  endtask

  logic [31:0] read_data;
  logic        error;
  logic [11:0] addresses [$] = '{12'h000, 12'h004, 12'h008, 12'h00C, 12'h010, 12'h020, 12'h024, 12'h028,
                                 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h044, 12'h048,
                                 12'h100};

  initial begin
    $timeformat(-9, 0, " ns", 0);
    void'($value$plusargs("reset_ns=%d", reset_ns));
    void'($value$plusargs("idle_ns=%d", idle_ns));
    $display("resets held for %0d ns, then %0d ns idle", reset_ns, idle_ns);

    #(reset_ns);
    rst_core_n = 1;
    rst_sample_n = 1;
    rst_apb_n = 1;
    checking = 1;
    #(idle_ns);
    $display("%t: idle period over, %0d unknown samples", $time, unknown_count);

    // register reads
    foreach (addresses[index]) begin
      if (failures > 0) break;
      apb_transfer(0, addresses[index], 0, read_data, error);
      apb_reads++;
      $display("%t: read %h = %h%s", $time, addresses[index], read_data, error === 1'b1 ? " (error)" : "");
    end

    // A search with no capture gives an error record at once.
    result_ready = 1;
    if (failures == 0) apb_transfer(1, 12'h014, 32'd1, read_data, error);
    $display("%t: search pushed%s", $time, error === 1'b1 ? " (error)" : "");
    repeat (200) @(posedge clk_core);

    checking = 0;
    if (result_words == 0) begin
      $display("no result word seen, so result_data went unchecked");
      failures++;
    end
    foreach (unknown_by_name[name]) begin
      $display("%s: %0d unknown samples, the first at %t", name, unknown_by_name[name], first_unknown[name]);
    end
    if (unknown_count > 0 || failures > 0) begin
      $error("FAIL: %0d unknown samples on the outputs, %0d other failures", unknown_count, failures);
    end else begin
      $display("PASS: outputs known after reset, %0d register reads, %0d result words", apb_reads, result_words);
    end
    $finish;
  end

  initial begin
    #(reset_ns + idle_ns + 100000);
    $error("FAIL: time-out");
    $finish;
  end

endmodule
