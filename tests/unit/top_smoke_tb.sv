// Top-level smoke test: error records against a held-off result port, then one capture and one search of a case
`timescale 1ns / 1ps
module top_smoke_tb #(
  parameter int UNITS = 2
);

  // clocks
  logic clk_core = 1'b0;
  logic clk_sample = 1'b0;
  logic clk_apb = 1'b0;

  always #6 clk_core = !clk_core;
  always #20 clk_sample = !clk_sample;
  always #10 clk_apb = !clk_apb;

  // ports
  logic        rst_sample_n;
  logic        sample_a_valid;
  logic        sample_a_ready;
  logic [31:0] sample_a_data;
  logic        sample_b_valid;
  logic        sample_b_ready;
  logic [31:0] sample_b_data;
  logic        rst_core_n;
  logic        result_valid;
  logic        result_ready;
  logic [63:0] result_data;
  logic        rst_apb_n;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        apb_irq;
  logic [7:0]  scan_out;

  hongze_caf #(
    .BUTTERFLY_UNITS (UNITS)
  ) dut (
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
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // case files
  string       case_folder;
  logic [31:0] capture_a [1024];
  logic [31:0] capture_b [1024];
  logic [31:0] commands [128];
  logic [63:0] expected [64];

  // APB transfer, driven and sampled on the falling edge
  task automatic apb_transfer(input logic write, input logic [11:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, output logic error);
    @(negedge clk_apb);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write_data;
    @(negedge clk_apb);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge clk_apb);
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge clk_apb);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  int failures = 0;

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    if (error) begin
      $display("FAIL write 0x%03h answered with pslverr", address);
      failures++;
    end
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    if (error) begin
      $display("FAIL read 0x%03h answered with pslverr", address);
      failures++;
    end
  endtask

  // sample ports: both offer capture words from index 0 while feeding
  logic feeding = 1'b0;
  int   a_index = 0;
  int   b_index = 0;

  assign sample_a_valid = feeding && (a_index < 1024);
  assign sample_b_valid = feeding && (b_index < 1024);
  assign sample_a_data = capture_a[a_index % 1024];
  assign sample_b_data = capture_b[b_index % 1024];

  always @(posedge clk_sample) begin
    if (sample_a_valid && sample_a_ready) begin
      a_index <= a_index + 1;
    end
    if (sample_b_valid && sample_b_ready) begin
      b_index <= b_index + 1;
    end
  end

  // result words
  logic [63:0] words [$];

  logic accept_results = 1'b0;

  assign result_ready = accept_results;

  always @(posedge clk_core) begin
    if (result_valid && result_ready) begin
      words.push_back(result_data);
    end
  end

  // hypothesis completions, taken from the controller's counter
  longint core_cycle = 0;
  longint completion [$];
  logic [31:0] previous_hypotheses = 32'd0;

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (dut.u_search_controller.hypotheses != previous_hypotheses) begin
      completion.push_back(core_cycle);
    end
    previous_hypotheses <= dut.u_search_controller.hypotheses;
  end

  // watchdog
  initial begin
    #5ms;
    $display("FAIL timeout");
    $finish;
  end

  logic [31:0] value;
  logic        refused;
  int          first_search;
  int          period;
  int          worst_period;

  initial begin
    if (!$value$plusargs("case=%s", case_folder)) begin
      case_folder = "tests/cases/emitter_rate_step";
    end
    $readmemh({case_folder, "/capture0_a.hex"}, capture_a);
    $readmemh({case_folder, "/capture0_b.hex"}, capture_b);
    $readmemh({case_folder, "/commands.hex"}, commands);
    $readmemh({case_folder, "/expected.hex"}, expected);
    first_search = (commands[0] == 32'd2) ? 12 : 0;

    rst_sample_n = 1'b0;
    rst_core_n = 1'b0;
    rst_apb_n = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = 12'd0;
    apb_pwdata = 32'd0;
    #300ns;
    rst_sample_n = 1'b1;
    rst_core_n = 1'b1;
    rst_apb_n = 1'b1;
    #500ns;

    apb_read(12'h000, value);
    if (value != 32'h4843_4146) begin
      $display("FAIL ID reads %08h", value);
      failures++;
    end

    // searches before any capture: error records, FIFO full and queue full
    apb_write(12'h024, 32'h0000_0000);
    apb_write(12'h028, 32'h0000_0ABC);
    apb_write(12'h034, 32'h1234_5678);
    apb_write(12'h040, 32'h0000_0003);
    for (int search = 0; search < 4; search++) begin
      apb_write(12'h020, 32'h0000_00E1 + 32'(search));
      apb_write(12'h014, 32'd1);
    end
    apb_write(12'h020, 32'h0000_00E5);
    apb_transfer(1'b1, 12'h014, 32'd1, value, refused);
    if (!refused) begin
      $display("FAIL push to a full queue accepted");
      failures++;
    end
    apb_read(12'h008, value);
    if ((value[5:4] != 2'd2) || !value[2] || !value[8]) begin
      $display("FAIL STATUS %08h with a full queue and a stalled record", value);
      failures++;
    end
    apb_read(12'h00C, value);
    if (value[3:0] != 4'b1001) begin
      $display("FAIL EVENTS %08h, expected one record and an overflow", value);
      failures++;
    end
    apb_write(12'h00C, 32'h0000_000F);
    accept_results = 1'b1;
    wait (words.size() == 20);
    for (int search = 0; search < 4; search++) begin
      if (words[5 * search] != {4'h9, 8'(8'hE1 + search), 52'h00_ABC_1234_5678}) begin
        $display("FAIL error header %016h", words[5 * search]);
        failures++;
      end
      for (int rank = 0; rank < 4; rank++) begin
        if (words[5 * search + 1 + rank] != {1'b0, 2'(rank), 61'd0}) begin
          $display("FAIL error peak word %0d %016h", rank, words[5 * search + 1 + rank]);
          failures++;
        end
      end
    end
    $display("error records seen");
    words.delete();

    // capture
    apb_write(12'h014, 32'd2);
    feeding = 1'b1;
    value = 32'd0;
    while (!value[0]) begin
      #2us;
      apb_read(12'h008, value);
    end
    feeding = 1'b0;
    $display("capture complete, %0d A and %0d B words taken", a_index, b_index);

    // search from the case
    apb_write(12'h020, commands[first_search + 1]);
    apb_write(12'h024, commands[first_search + 2]);
    apb_write(12'h028, commands[first_search + 3]);
    apb_write(12'h02C, commands[first_search + 4]);
    apb_write(12'h030, commands[first_search + 5]);
    apb_write(12'h034, commands[first_search + 6]);
    apb_write(12'h038, commands[first_search + 7]);
    apb_write(12'h03C, commands[first_search + 8]);
    apb_write(12'h040, commands[first_search + 9]);
    apb_write(12'h014, 32'd1);
    wait (words.size() == 5);
    for (int index = 0; index < 5; index++) begin
      if (words[index] != expected[index]) begin
        $display("FAIL word %0d %016h, expected %016h", index, words[index], expected[index]);
        failures++;
      end else begin
        $display("word %0d %016h", index, words[index]);
      end
    end

    apb_read(12'h044, value);
    if (value != commands[first_search + 10]) begin
      $display("FAIL HYPOTHESES %0d, expected %0d", value, commands[first_search + 10]);
      failures++;
    end
    apb_read(12'h048, value);
    $display("LAST_CYCLES %0d", value);

    worst_period = 0;
    for (int index = 1; index < completion.size(); index++) begin
      period = int'(completion[index] - completion[index - 1]);
      $display("hypothesis %0d to %0d: %0d cycles", index - 1, index, period);
      if (period > worst_period) begin
        worst_period = period;
      end
    end
    $display("FIGURE cycles_per_hypothesis %0d", worst_period);

    if (failures == 0) begin
      $display("PASS top smoke");
    end else begin
      $display("FAIL top smoke, %0d errors", failures);
    end
    $finish;
  end

endmodule
