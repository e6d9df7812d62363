// Shift of all eight scan chains of the gate-level netlist at once, in the shift mode
`timescale 1ns/1ps
module scan_shift_tb;

  import scan_chains::*;

  localparam int HEADER = 10;
  localparam int MARGIN = 64;
  localparam int PERIOD = 40;

  logic        shift_clock = 0;
  logic        scan_en = 1;
  logic        scan_mode = 1;
  logic [7:0]  scan_in = 0;
  wire  [7:0]  scan_out;

  wire         sample_a_ready;
  wire         sample_b_ready;
  wire         result_valid;
  wire  [63:0] result_data;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;

  // The reset ports are held inactive, so in the shift mode no flop sees a clear.
  hongze_caf dut (
    .clk_sample     (shift_clock),
    .rst_sample_n   (1'b1),
    .sample_a_valid (1'b0),
    .sample_a_ready (sample_a_ready),
    .sample_a_data  (32'd0),
    .sample_b_valid (1'b0),
    .sample_b_ready (sample_b_ready),
    .sample_b_data  (32'd0),
    .clk_core       (shift_clock),
    .rst_core_n     (1'b1),
    .result_valid   (result_valid),
    .result_ready   (1'b0),
    .result_data    (result_data),
    .clk_apb        (shift_clock),
    .rst_apb_n      (1'b1),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (12'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // all three clocks from one source, in phase
  always #(PERIOD / 2) shift_clock = ~shift_clock;

  // Each chain gets a header of five ones, a zero, its own number and a zero, then 0011 in a phase of its own.
  // No other stretch of the pattern has five equal bits in a row, so any shift of the pattern shows as a mismatch.
  function automatic logic pattern_bit(input int chain, input int position);
    logic [HEADER-1:0] header;
    header = {5'b11111, 1'b0, chain[2:0], 1'b0};
    if (position < HEADER) begin
      return header[HEADER - 1 - position];
    end
    return ((position - HEADER + chain) % 4) >= 2;
  endfunction

  function automatic logic expected_bit(input int chain, input int position);
    return pattern_bit(chain, position) ^ SCAN_INVERTED[chain];
  endfunction

  logic observed [SCAN_CHAINS][$];
  int cycles;
  int failures = 0;

  initial begin
    cycles = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (SCAN_LATENCY[chain] > cycles) begin
        cycles = SCAN_LATENCY[chain];
      end
    end
    cycles += MARGIN;
    $display("shifting %0d clocks of %0d ns on %0d chains", cycles, PERIOD, SCAN_CHAINS);

    // Drive and sample 30 ns after each rising edge, after any falling-edge flop has moved.
    @(posedge shift_clock);
    #(PERIOD - 10);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        observed[chain].push_back(scan_out[chain]);
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      @(posedge shift_clock);
      #(PERIOD - 10);
    end

    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      int latency;
      int wrong;
      int first_wrong;
      int seen;
      latency = SCAN_LATENCY[chain];
      wrong = 0;
      first_wrong = -1;
      for (int cycle = latency; cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== expected_bit(chain, cycle - latency)) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end

      // latency actually seen: the first clock from which the whole header comes out
      seen = -1;
      for (int cycle = 0; cycle + HEADER <= cycles && seen < 0; cycle++) begin
        int match;
        match = 1;
        for (int position = 0; position < HEADER; position++) begin
          if (observed[chain][cycle + position] !== expected_bit(chain, position)) begin
            match = 0;
          end
        end
        if (match) begin
          seen = cycle;
        end
      end

      if (wrong == 0) begin
        $display("chain %0d: %0d bits out after exactly %0d clocks, as traced", chain, cycles - latency, latency);
      end else begin
        failures++;
        $error("chain %0d: %0d of %0d bits wrong, first at clock %0d (got %b, expected %b); traced latency %0d, header seen after %0s clocks",
               chain, wrong, cycles - latency, first_wrong, observed[chain][first_wrong],
               expected_bit(chain, first_wrong - latency), latency, seen < 0 ? "no" : $sformatf("%0d", seen));
      end
    end

    if (failures == 0) begin
      $display("PASS: every chain shifts its pattern out after exactly its traced length");
    end else begin
      $display("FAIL: %0d of %0d chains", failures, SCAN_CHAINS);
    end
    $finish;
  end

endmodule
