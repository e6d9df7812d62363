// Search controller against scripted unit responses and a rate-search model
`timescale 1ns / 1ps
module search_controller_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #6 clk = !clk;

  logic         command_push;
  logic         command_arm;
  logic [7:0]   command_tag;
  logic [43:0]  command_delay;
  logic [31:0]  command_delay_rate;
  logic [31:0]  command_delay_accel;
  logic [31:0]  command_doppler_rate;
  logic [31:0]  command_doppler_step;
  logic [31:0]  command_accel_step;
  logic [6:0]   command_max_steps;
  logic         queue_full;
  logic [1:0]   queue_level;
  logic         search_busy;
  logic         record_written;
  logic [31:0]  hypotheses;
  logic [31:0]  last_cycles;
  logic         capture_arm;
  logic         capture_busy;
  logic         capture_complete;
  logic         front_end_start;
  logic         pass_zoom;
  logic [43:0]  front_end_delay;
  logic [31:0]  front_end_delay_rate;
  logic [31:0]  front_end_delay_accel;
  logic [31:0]  front_end_doppler;
  logic [9:0]   front_end_coarse_peak;
  logic         front_end_busy;
  logic         front_end_done;
  logic         fft_load_start;
  logic         fft_transform_start;
  logic         fft_busy;
  logic         fft_transform_done;
  logic [4:0]   fft_block_exponent;
  logic         peak_clear;
  logic         peak_busy;
  logic         peak_done;
  logic [39:0]  peak_top_bin;
  logic [127:0] peak_top_magnitude;
  logic         result_push;
  logic [63:0]  result_push_data;
  logic         result_full;
  logic         front_end_clock_enable;
  logic         fft_clock_enable;
  logic         peak_clock_enable;
  logic         capture_clock_enable;

  caf_search_controller dut (.*);

  // scripted scores, indexed by step + 8
  logic [31:0] script_magnitude [17];
  logic [4:0]  script_exponent [17];

  localparam logic [31:0] CENTRE = 32'd100000;
  localparam logic [31:0] STEP = 32'd10;
  localparam logic [31:0] ACCEL_CENTRE = 32'd5000;
  localparam logic [31:0] ACCEL_STEP = 32'hFFFF_FFFD;

  int failures = 0;
  int step_now;
  int start_step;
  int run_count;

  // unit stand-ins with short fixed latencies
  int front_end_timer = 0;
  int fft_timer = 0;
  int peak_timer = 0;
  logic zoom_seen;

  assign capture_busy = 1'b0;
  assign result_full = 1'b0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_busy <= 1'b0;
      front_end_done <= 1'b0;
      fft_busy <= 1'b0;
      fft_transform_done <= 1'b0;
      peak_busy <= 1'b0;
      peak_done <= 1'b0;
      front_end_timer <= 0;
      fft_timer <= 0;
      peak_timer <= 0;
    end else begin
      front_end_done <= 1'b0;
      fft_transform_done <= 1'b0;
      peak_done <= 1'b0;
      if (front_end_start) begin
        if (!front_end_clock_enable || !fft_clock_enable) begin
          $display("FAIL start with a closed clock gate");
          failures++;
        end
        start_step = int'($signed(front_end_doppler - CENTRE)) / int'(STEP);
        if (front_end_delay_accel != ACCEL_CENTRE + 32'(start_step) * ACCEL_STEP) begin
          $display("FAIL acceleration %08h at step %0d", front_end_delay_accel, start_step);
          failures++;
        end
        zoom_seen <= pass_zoom;
        front_end_busy <= 1'b1;
        front_end_timer <= 7;
      end else if (front_end_timer == 1) begin
        front_end_busy <= 1'b0;
        front_end_done <= 1'b1;
        front_end_timer <= 0;
      end else if (front_end_timer > 0) begin
        front_end_timer <= front_end_timer - 1;
      end
      if (fft_transform_start) begin
        fft_busy <= 1'b1;
        fft_timer <= 9;
      end else if (fft_timer == 1) begin
        fft_busy <= 1'b0;
        fft_transform_done <= 1'b1;
        fft_timer <= 0;
      end else if (fft_timer > 0) begin
        fft_timer <= fft_timer - 1;
      end
      if (peak_clear) begin
        if (!peak_clock_enable) begin
          $display("FAIL peak clear with a closed clock gate");
          failures++;
        end
        peak_busy <= 1'b1;
      end
      if (fft_transform_done) begin
        peak_timer <= 3;
      end else if (peak_timer == 1) begin
        peak_busy <= 1'b0;
        peak_done <= 1'b1;
        peak_timer <= 0;
      end else if (peak_timer > 0) begin
        peak_timer <= peak_timer - 1;
      end
    end
  end

  // the peak outputs carry the step in the bins so the record shows whose peaks it has
  always_comb begin
    step_now = int'($signed(front_end_doppler - CENTRE)) / int'(STEP);
    fft_block_exponent = zoom_seen ? script_exponent[step_now + 8] : 5'd3;
    peak_top_magnitude = zoom_seen ? {32'd1, 32'd2, 32'd3, script_magnitude[step_now + 8]} : {4{32'd7}};
    peak_top_bin = zoom_seen ? {10'd3, 10'd2, 10'd1, 10'(step_now + 8)} : {30'd0, 10'd20};
  end

  // records
  logic [63:0] words [$];

  always @(posedge clk) begin
    if (result_push) begin
      words.push_back(result_push_data);
    end
  end

  // reference rate search
  function automatic logic better(input int candidate, input int best);
    logic [71:0] candidate_score;
    logic [71:0] best_score;
    candidate_score = {40'd0, script_magnitude[candidate + 8]} << (2 * script_exponent[candidate + 8]);
    best_score = {40'd0, script_magnitude[best + 8]} << (2 * script_exponent[best + 8]);
    return candidate_score > best_score;
  endfunction

  task automatic reference(input int limit, output int best, output int count);
    int step;
    best = 0;
    count = 1;
    if (limit >= 1) begin
      count = 3;
      if (better(1, best)) begin
        best = 1;
      end
      if (better(-1, best)) begin
        best = -1;
      end
      if (best != 0) begin
        step = best + ((best > 0) ? 1 : -1);
        while ((step <= limit) && (step >= -limit)) begin
          count++;
          if (!better(step, best)) begin
            break;
          end
          best = step;
          step = step + ((best > 0) ? 1 : -1);
        end
      end
    end
  endtask

  int limit;
  int expected_best;
  int expected_count;
  logic [31:0] start_count;
  logic [7:0] header_step;
  logic [31:0] header_doppler;
  logic [12:0] frequency;

  initial begin
    rst_n = 1'b0;
    command_push = 1'b0;
    command_arm = 1'b0;
    capture_complete = 1'b1;
    command_delay = 44'h123_4567_89AB;
    command_delay_rate = 32'd0;
    command_delay_accel = ACCEL_CENTRE;
    command_doppler_rate = CENTRE;
    command_doppler_step = STEP;
    command_accel_step = ACCEL_STEP;
    #30;
    rst_n = 1'b1;

    for (int trial = 0; trial < 400; trial++) begin
      // scores with many ties once aligned: magnitude 4^k at exponent E - k
      for (int index = 0; index < 17; index++) begin
        script_exponent[index] = 5'($urandom_range(2, 6));
        script_magnitude[index] = 32'($urandom_range(1, 6)) << (2 * $urandom_range(0, 2));
      end
      if (trial % 4 == 0) begin
        for (int index = 0; index < 17; index++) begin
          script_magnitude[index] = 32'(200 - (index - 8 - (trial % 11) + 5) * (index - 8 - (trial % 11) + 5));
          script_exponent[index] = 5'd4;
        end
      end
      limit = $urandom_range(0, 7);
      reference(limit, expected_best, expected_count);

      @(negedge clk);
      command_tag = 8'(trial);
      command_max_steps = 7'(limit);
      command_push = 1'b1;
      @(negedge clk);
      command_push = 1'b0;
      start_count = hypotheses;
      words.delete();
      wait (words.size() == 5);
      @(negedge clk);

      header_step = words[0][51:44];
      header_doppler = words[0][31:0];
      frequency = {10'd20, 3'd0} + 13'(expected_best + 8);
      if ((words[0][63:52] != {4'h8, 8'(trial)}) || (words[0][43:32] != 12'h123)) begin
        $display("FAIL trial %0d header %016h", trial, words[0]);
        failures++;
      end
      if ((header_step != 8'(expected_best)) || (header_doppler != CENTRE + 32'(expected_best) * STEP)) begin
        $display("FAIL trial %0d limit %0d best %0d reported %0d", trial, limit, expected_best, $signed(header_step));
        failures++;
      end
      if (words[1] != {1'b0, 2'd0, script_exponent[expected_best + 8], 11'd0, frequency, script_magnitude[expected_best + 8]}) begin
        $display("FAIL trial %0d rank 0 word %016h", trial, words[1]);
        failures++;
      end
      if (hypotheses - start_count != 32'(expected_count)) begin
        $display("FAIL trial %0d ran %0d hypotheses, expected %0d", trial, hypotheses - start_count, expected_count);
        failures++;
      end
      run_count += expected_count;
    end

    if (failures == 0) begin
      $display("PASS search controller, %0d hypotheses", run_count);
    end else begin
      $display("FAIL search controller, %0d errors", failures);
    end
    $finish;
  end

endmodule
