// Unit testbench of the FFT engine and the peak unit against the reference cases.
`timescale 1ns / 1ps
module fft_engine_tb #(
  parameter int BUTTERFLY_UNITS = 2
);

  localparam int LANES = 2 * BUTTERFLY_UNITS;
  localparam int MAX_CASES = 16;
  localparam int CYCLE_LIMIT = 10 * (512 / BUTTERFLY_UNITS + 12);

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  load_start = 1'b0;
  logic                  load_zoom = 1'b0;
  logic                  load_valid = 1'b0;
  logic [9:0]            load_address = '0;
  logic [31:0]           load_data = '0;
  logic                  transform_start = 1'b0;
  logic                  busy;
  logic                  transform_done;
  logic [4:0]            block_exponent;
  logic [LANES-1:0]      peak_valid;
  logic [LANES*10-1:0]   peak_bin;
  logic [LANES*32-1:0]   peak_data;
  logic                  peak_busy;
  logic                  peak_done;
  logic [4*10-1:0]       top_bin;
  logic [4*32-1:0]       top_magnitude;

  always #6 clk = ~clk;

  // Clock gates as the integration uses them: the enable flop takes the unit's
  // busy or a pending start, and a latch holds it while the clock is high.
  logic engine_pending = 1'b0;
  logic peak_pending = 1'b0;
  logic engine_enable;
  logic peak_enable;
  logic engine_latched;
  logic peak_latched;
  logic engine_clk;
  logic peak_clk;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_enable <= 1'b0;
      peak_enable <= 1'b0;
    end else begin
      engine_enable <= busy | engine_pending;
      peak_enable <= peak_busy | peak_pending;
    end
  end

  always_latch begin
    if (!clk) begin
      engine_latched = engine_enable;
      peak_latched = peak_enable;
    end
  end

  assign engine_clk = clk & engine_latched;
  assign peak_clk = clk & peak_latched;

  caf_fft_engine #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_engine (
    .clk             (engine_clk),
    .rst_n           (rst_n),
    .load_start      (load_start),
    .load_zoom       (load_zoom),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .load_data       (load_data),
    .transform_start (transform_start),
    .busy            (busy),
    .transform_done  (transform_done),
    .block_exponent  (block_exponent),
    .peak_valid      (peak_valid),
    .peak_bin        (peak_bin),
    .peak_data       (peak_data)
  );

  caf_peak_unit #(
    .LANES (LANES)
  ) u_peak (
    .clk           (peak_clk),
    .rst_n         (rst_n),
    .clear         (transform_start),
    .peak_valid    (peak_valid),
    .peak_bin      (peak_bin),
    .peak_data     (peak_data),
    .merge         (transform_done),
    .busy          (peak_busy),
    .done          (peak_done),
    .top_bin       (top_bin),
    .top_magnitude (top_magnitude)
  );

  logic [31:0] inputs   [0:MAX_CASES*1024-1];
  logic [31:0] expected [0:MAX_CASES*1024-1];
  logic [31:0] meta     [0:MAX_CASES*16];

  int  errors = 0;
  int  current_case = 0;
  bit  seen [0:1023];
  int  seen_count = 0;

  // collect last-stage bins
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && peak_valid[lane]) begin
        automatic int bin = int'(peak_bin[10 * lane +: 10]);
        automatic logic [31:0] word = peak_data[32 * lane +: 32];
        if (seen[bin]) begin
          $error("case %0d: bin %0d delivered twice", current_case, bin);
          errors++;
        end
        seen[bin] = 1'b1;
        seen_count++;
        if (word !== expected[current_case * 1024 + bin]) begin
          if (errors < 20) begin
            $error("case %0d: bin %0d is %08x, expected %08x", current_case, bin, word,
                   expected[current_case * 1024 + bin]);
          end
          errors++;
        end
      end
    end
  end

  // Stimulus changes 1 ns after a rising edge, so that no simulator can
  // order it against the edge that should not see it.
  task automatic step();
    @(posedge clk);
    #1;
  endtask

  // Odd cases raise transform_start with the last load word, the earliest
  // start that the engine has to tolerate.
  task automatic load_case(input int index, input bit zoom);
    int words;
    bit early_start;
    early_start = index[0];
    words = zoom ? 128 : 1024;
    engine_pending = 1'b1;
    step();
    load_start = 1'b1;
    load_zoom = zoom;
    step();
    load_start = 1'b0;
    engine_pending = 1'b0;
    if (!busy) begin
      $error("case %0d: busy low after load_start", index);
      errors++;
    end
    for (int n = 0; n < words; n++) begin
      load_valid = 1'b1;
      load_address = 10'(n);
      load_data = inputs[index * 1024 + n];
      if (early_start && n == words - 2) begin
        peak_pending = 1'b1;
      end
      if (early_start && n == words - 1) begin
        transform_start = 1'b1;
      end
      step();
      if (zoom && n != words - 1) begin
        load_valid = 1'b0;
        repeat (7) step();
      end
    end
    load_valid = 1'b0;
  endtask

  initial begin
    string folder;
    int cases;
    int cycles;
    int worst_cycles;
    int merge_cycles;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER given");
    end
    $readmemh({folder, "/inputs.hex"}, inputs);
    $readmemh({folder, "/expected.hex"}, expected);
    $readmemh({folder, "/meta.hex"}, meta);
    cases = int'(meta[0]);
    worst_cycles = 0;

    repeat (3) step();
    rst_n = 1'b1;
    repeat (2) step();

    for (int index = 0; index < cases; index++) begin
      automatic int base = 1 + 16 * index;
      current_case = index;
      foreach (seen[k]) seen[k] = 1'b0;
      seen_count = 0;

      // cycles count rising edges from the one that takes transform_start
      load_case(index, meta[base][0]);
      if (!transform_start) begin
        peak_pending = 1'b1;
        step();
        transform_start = 1'b1;
        step();
      end
      transform_start = 1'b0;
      peak_pending = 1'b0;
      if (!busy) begin
        $error("case %0d: busy low after transform_start", index);
        errors++;
      end

      cycles = 1;
      while (!transform_done) begin
        step();
        cycles++;
        if (cycles > 2 * CYCLE_LIMIT) begin
          $fatal(1, "case %0d: no transform_done", index);
        end
      end
      if (cycles > worst_cycles) worst_cycles = cycles;
      if (seen_count != 1024) begin
        $error("case %0d: %0d bins delivered", index, seen_count);
        errors++;
      end
      if (32'(block_exponent) !== meta[base + 1]) begin
        $error("case %0d: exponent %0d, expected %0d", index, block_exponent, meta[base + 1]);
        errors++;
      end

      merge_cycles = 0;
      while (!peak_done) begin
        step();
        merge_cycles++;
        if (merge_cycles > 100) begin
          $fatal(1, "case %0d: no ranked list", index);
        end
      end
      step();
      for (int rank = 0; rank < 4; rank++) begin
        if (32'(top_bin[10 * rank +: 10]) !== meta[base + 2 + rank]
            || top_magnitude[32 * rank +: 32] !== meta[base + 6 + rank]) begin
          $error("case %0d: rank %0d is bin %0d magnitude %0d, expected bin %0d magnitude %0d", index, rank,
                 top_bin[10 * rank +: 10], top_magnitude[32 * rank +: 32], meta[base + 2 + rank], meta[base + 6 + rank]);
          errors++;
        end
      end
      if (busy || peak_busy) begin
        $error("case %0d: busy after the ranked list", index);
        errors++;
      end
      repeat (4) step();
      if (engine_latched || peak_latched) begin
        $error("case %0d: clock gates still open between passes", index);
        errors++;
      end
      $display("case %0d: %0d cycles from transform_start to transform_done, %0d more to the ranked list, exponent %0d, top bin %0d",
               index, cycles, merge_cycles, block_exponent, top_bin[9:0]);
    end

    $display("units %0d, cases %0d, worst %0d cycles (limit %0d), errors %0d",
             BUTTERFLY_UNITS, cases, worst_cycles, CYCLE_LIMIT, errors);
    if (worst_cycles > CYCLE_LIMIT) begin
      $error("cycle limit exceeded");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
