// The search controller runs commands from a queue of two entries in the order
// pushed. An arm starts a capture and waits for it to end, and a search runs its
// hypotheses and then writes one five-word record. Each hypothesis runs the
// coarse product, coarse FFT, zoom product and zoom FFT back to back, and the
// rate search steps the Doppler rate and acceleration around the best score.
module caf_search_controller (
  input  logic         clk,
  input  logic         rst_n,

  // commands from the register file
  input  logic         command_push,
  input  logic         command_arm,
  input  logic [7:0]   command_tag,
  input  logic [43:0]  command_delay,
  input  logic [31:0]  command_delay_rate,
  input  logic [31:0]  command_delay_accel,
  input  logic [31:0]  command_doppler_rate,
  input  logic [31:0]  command_doppler_step,
  input  logic [31:0]  command_accel_step,
  input  logic [6:0]   command_max_steps,
  output logic         queue_full,
  output logic [1:0]   queue_level,
  output logic         search_busy,

  // events and counters
  output logic         record_written,
  output logic [31:0]  hypotheses,
  output logic [31:0]  last_cycles,

  // capture writer
  output logic         capture_arm,
  input  logic         capture_busy,
  input  logic         capture_complete,

  // front end
  output logic         front_end_start,
  output logic         pass_zoom,
  output logic [43:0]  front_end_delay,
  output logic [31:0]  front_end_delay_rate,
  output logic [31:0]  front_end_delay_accel,
  output logic [31:0]  front_end_doppler,
  output logic [9:0]   front_end_coarse_peak,
  input  logic         front_end_busy,
  input  logic         front_end_done,

  // FFT engine
  output logic         fft_load_start,
  output logic         fft_transform_start,
  input  logic         fft_busy,
  input  logic         fft_transform_done,
  input  logic [4:0]   fft_block_exponent,

  // peak unit
  output logic         peak_clear,
  input  logic         peak_busy,
  input  logic         peak_done,
  input  logic [39:0]  peak_top_bin,
  input  logic [127:0] peak_top_magnitude,

  // result FIFO
  output logic         result_push,
  output logic [63:0]  result_push_data,
  input  logic         result_full,

  // clock gate enables
  output logic         front_end_clock_enable,
  output logic         fft_clock_enable,
  output logic         peak_clock_enable,
  output logic         capture_clock_enable
);

  typedef enum logic [3:0] {
    IDLE,
    ARM_ISSUE,
    ARM_SETTLE,
    ARM_WAIT,
    PASS_START,
    PRODUCT,
    TRANSFORM_START,
    TRANSFORM,
    COMPARE,
    DECIDE,
    RECORD
  } state_t;

  state_t state;
  state_t state_next;

  // command queue
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   entry_arm;
  logic [7:0]   entry_tag          [2];
  logic [43:0]  entry_delay        [2];
  logic [31:0]  entry_delay_rate   [2];
  logic [31:0]  entry_delay_accel  [2];
  logic [31:0]  entry_doppler_rate [2];
  logic [31:0]  entry_doppler_step [2];
  logic [31:0]  entry_accel_step   [2];
  logic [6:0]   entry_max_steps    [2];

  // running command
  logic [7:0]   active_tag;
  logic [31:0]  active_delay_accel;
  logic [31:0]  active_doppler_rate;
  logic [31:0]  active_doppler_step;
  logic [31:0]  active_accel_step;
  logic [6:0]   active_max_steps;

  // running hypothesis
  logic [7:0]   hypothesis_step;
  logic [15:0]  hypothesis_cycles;

  // best hypothesis so far
  logic         record_error;
  logic [7:0]   best_step;
  logic [31:0]  best_doppler;
  logic [4:0]   best_exponent;
  logic [9:0]   best_coarse_peak;
  logic [39:0]  best_bin;
  logic [127:0] best_magnitude;

  // score compare
  logic         score_swap;
  logic [71:0]  score_shifted;
  logic         score_better;
  logic [5:0]   exponent_difference;
  logic [5:0]   exponent_distance;
  logic [6:0]   shift_amount;
  logic [31:0]  shift_source;
  logic [31:0]  score_other;
  logic         score_greater;

  // record
  logic [2:0]   word_index;
  logic [1:0]   rank;
  logic [9:0]   rank_bin;
  logic [31:0]  rank_magnitude;
  logic [12:0]  rank_frequency;
  logic [63:0]  word_data;

  // clock gate requests
  logic         front_end_pending;
  logic         fft_pending;
  logic         peak_pending;
  logic         capture_pending;

  // decisions
  logic         pop;
  logic         head_arm;
  logic         start_arm;
  logic         start_error;
  logic         start_search;
  logic         launch_first;
  logic         product_done;
  logic         transform_finished;
  logic         coarse_merged;
  logic         zoom_merged;
  logic         next_valid;
  logic [7:0]   next_step;
  logic [7:0]   new_best_step;
  logic [6:0]   step_distance;
  logic         continue_search;
  logic         end_search;
  logic         launch;
  logic         word_push;
  logic         record_last;

  // next hypothesis values
  logic         next_from_current;
  logic         next_double;
  logic         next_negative;
  logic [31:0]  doppler_base;
  logic [31:0]  doppler_addend;
  logic [31:0]  doppler_next;
  logic [31:0]  accel_base;
  logic [31:0]  accel_addend;
  logic [31:0]  accel_next;

  // command dispatch
  always_comb begin
    head_arm = entry_arm[read_pointer];
    pop = (state == IDLE) && (queue_level != 2'd0);
    start_arm = pop && head_arm;
    start_error = pop && !head_arm && !capture_complete;
    start_search = pop && !head_arm && capture_complete;
  end

  // pass sequencing
  always_comb begin
    launch_first = (state == PASS_START);
    product_done = (state == PRODUCT) && front_end_done;
    transform_finished = (state == TRANSFORM) && fft_transform_done;
    coarse_merged = (state == TRANSFORM) && peak_done && !pass_zoom;
    zoom_merged = (state == TRANSFORM) && peak_done && pass_zoom;
  end

  // rate search step
  always_comb begin
    new_best_step = score_better ? hypothesis_step : best_step;
    step_distance = hypothesis_step[7] ? 7'(-hypothesis_step) : hypothesis_step[6:0];
    next_step = 8'd0;
    next_valid = 1'b0;
    next_from_current = 1'b0;
    next_double = 1'b0;
    if (hypothesis_step == 8'd0) begin
      next_step = 8'd1;
      next_valid = (active_max_steps != 7'd0);
    end else if (hypothesis_step == 8'd1) begin
      next_step = 8'hFF;
      next_valid = 1'b1;
    end else if (hypothesis_step == 8'hFF) begin
      next_step = new_best_step[7] ? 8'hFE : 8'd2;
      next_valid = (new_best_step != 8'd0) && (active_max_steps >= 7'd2);
      next_double = 1'b1;
    end else begin
      next_step = hypothesis_step[7] ? hypothesis_step - 8'd1 : hypothesis_step + 8'd1;
      next_valid = score_better && (step_distance < active_max_steps);
      next_from_current = 1'b1;
    end
    next_negative = next_step[7];
    continue_search = (state == DECIDE) && next_valid;
    end_search = (state == DECIDE) && !next_valid;
  end

  // Later hypotheses step from the current one, which is then the best. The
  // first three and the jump from -1 to +2 step from the centre instead.
  always_comb begin
    doppler_base = next_from_current ? front_end_doppler : active_doppler_rate;
    doppler_addend = next_double ? {active_doppler_step[30:0], 1'b0} : active_doppler_step;
    doppler_next = next_negative ? doppler_base - doppler_addend : doppler_base + doppler_addend;
    accel_base = next_from_current ? front_end_delay_accel : active_delay_accel;
    accel_addend = next_double ? {active_accel_step[30:0], 1'b0} : active_accel_step;
    accel_next = next_negative ? accel_base - accel_addend : accel_base + accel_addend;
  end

  assign launch = launch_first || coarse_merged || continue_search;

  // record words
  always_comb begin
    word_push = (state == RECORD) && !result_push && !result_full;
    record_last = word_push && (word_index == 3'd4);
    rank = 2'(word_index - 3'd1);
    rank_bin = best_bin[rank * 10 +: 10];
    rank_magnitude = best_magnitude[rank * 32 +: 32];
    rank_frequency = {best_coarse_peak, 3'b000} + {{3{rank_bin[9]}}, rank_bin};
    if (word_index == 3'd0) begin
      word_data = {1'b1, 2'b00, record_error, active_tag, best_step, front_end_delay[43:32], best_doppler};
    end else if (record_error) begin
      word_data = {1'b0, rank, 61'd0};
    end else begin
      word_data = {1'b0, rank, best_exponent, 11'd0, rank_frequency, rank_magnitude};
    end
  end

  // Scores are magnitude times 4^E. We shift the one with the larger exponent
  // left by the difference and compare the two in the next cycle.
  always_comb begin
    exponent_difference = {1'b0, fft_block_exponent} - {1'b0, best_exponent};
    exponent_distance = exponent_difference[5] ? 6'(-exponent_difference) : exponent_difference;
    shift_amount = {exponent_distance, 1'b0};
    shift_source = exponent_difference[5] ? best_magnitude[31:0] : peak_top_magnitude[31:0];
    score_other = score_swap ? peak_top_magnitude[31:0] : best_magnitude[31:0];
    score_greater = score_swap ? ({40'd0, score_other} > score_shifted) : (score_shifted > {40'd0, score_other});
  end

  // state
  always_comb begin
    state_next = state;
    case (state)
      IDLE: begin
        if (start_arm) begin
          state_next = ARM_ISSUE;
        end else if (start_error) begin
          state_next = RECORD;
        end else if (start_search) begin
          state_next = PASS_START;
        end
      end
      ARM_ISSUE: begin
        state_next = ARM_SETTLE;
      end
      ARM_SETTLE: begin
        state_next = ARM_WAIT;
      end
      ARM_WAIT: begin
        if (!capture_busy) begin
          state_next = IDLE;
        end
      end
      PASS_START: begin
        state_next = PRODUCT;
      end
      PRODUCT: begin
        if (front_end_done) begin
          state_next = TRANSFORM_START;
        end
      end
      TRANSFORM_START: begin
        state_next = TRANSFORM;
      end
      TRANSFORM: begin
        if (zoom_merged) begin
          state_next = COMPARE;
        end else if (coarse_merged) begin
          state_next = PRODUCT;
        end
      end
      COMPARE: begin
        state_next = DECIDE;
      end
      DECIDE: begin
        if (continue_search) begin
          state_next = PRODUCT;
        end else begin
          state_next = RECORD;
        end
      end
      RECORD: begin
        if (record_last) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      search_busy <= 1'b0;
    end else begin
      state <= state_next;
      search_busy <= (state_next != IDLE);
    end
  end

  // queue pointers, level and entry kinds
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      queue_level <= 2'd0;
      entry_arm <= 2'b00;
      record_error <= 1'b0;
    end else begin
      if (command_push && !queue_full) begin
        write_pointer <= !write_pointer;
        entry_arm[write_pointer] <= command_arm;
      end
      if (pop) begin
        read_pointer <= !read_pointer;
        record_error <= !capture_complete;
      end
      if (command_push && !queue_full && !pop) begin
        queue_level <= queue_level + 2'd1;
      end else if (pop && !(command_push && !queue_full)) begin
        queue_level <= queue_level - 2'd1;
      end
    end
  end

  assign queue_full = queue_level[1];

  // queue entries
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (command_push && !queue_full && (write_pointer == 1'(index))) begin
        entry_tag[index] <= command_tag;
        entry_delay[index] <= command_delay;
        entry_delay_rate[index] <= command_delay_rate;
        entry_delay_accel[index] <= command_delay_accel;
        entry_doppler_rate[index] <= command_doppler_rate;
        entry_doppler_step[index] <= command_doppler_step;
        entry_accel_step[index] <= command_accel_step;
        entry_max_steps[index] <= command_max_steps;
      end
    end
  end

  // running command and hypothesis values
  always_ff @(posedge clk) begin
    if (pop) begin
      active_tag <= entry_tag[read_pointer];
      active_delay_accel <= entry_delay_accel[read_pointer];
      active_doppler_rate <= entry_doppler_rate[read_pointer];
      active_doppler_step <= entry_doppler_step[read_pointer];
      active_accel_step <= entry_accel_step[read_pointer];
      active_max_steps <= entry_max_steps[read_pointer];
      front_end_delay <= entry_delay[read_pointer];
      front_end_delay_rate <= entry_delay_rate[read_pointer];
      front_end_delay_accel <= entry_delay_accel[read_pointer];
      front_end_doppler <= entry_doppler_rate[read_pointer];
      hypothesis_step <= 8'd0;
    end
    if (continue_search) begin
      front_end_delay_accel <= accel_next;
      front_end_doppler <= doppler_next;
      hypothesis_step <= next_step;
    end
    if (coarse_merged) begin
      front_end_coarse_peak <= peak_top_bin[9:0];
    end
  end

  // best copy
  always_ff @(posedge clk) begin
    if (pop) begin
      best_step <= 8'd0;
      best_doppler <= entry_doppler_rate[read_pointer];
    end
    if ((state == DECIDE) && score_better) begin
      best_step <= hypothesis_step;
      best_doppler <= front_end_doppler;
      best_exponent <= fft_block_exponent;
      best_coarse_peak <= front_end_coarse_peak;
      best_bin <= peak_top_bin;
      best_magnitude <= peak_top_magnitude;
    end
  end

  // score pipeline
  always_ff @(posedge clk) begin
    if (zoom_merged) begin
      score_swap <= exponent_difference[5];
      score_shifted <= {40'd0, shift_source} << shift_amount;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_better <= 1'b0;
    end else if (state == COMPARE) begin
      score_better <= (hypothesis_step == 8'd0) || score_greater;
    end
  end

  // pass strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_start <= 1'b0;
      fft_load_start <= 1'b0;
      fft_transform_start <= 1'b0;
      peak_clear <= 1'b0;
      capture_arm <= 1'b0;
      pass_zoom <= 1'b0;
    end else begin
      front_end_start <= launch;
      fft_load_start <= launch;
      fft_transform_start <= product_done;
      peak_clear <= (state == TRANSFORM_START);
      capture_arm <= (state == ARM_ISSUE);
      if (start_search || continue_search) begin
        pass_zoom <= 1'b0;
      end else if (coarse_merged) begin
        pass_zoom <= 1'b1;
      end
    end
  end

  // A unit's gate must already be open on the edge that samples its start
  // pulse, so each request rises at least one cycle before that pulse and
  // stays up until the pulse has been sampled.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_pending <= 1'b0;
      fft_pending <= 1'b0;
      peak_pending <= 1'b0;
      capture_pending <= 1'b0;
    end else begin
      if (start_search || transform_finished) begin
        front_end_pending <= 1'b1;
      end else if (front_end_start || end_search) begin
        front_end_pending <= 1'b0;
      end
      if (start_search || transform_finished) begin
        fft_pending <= 1'b1;
      end else if (fft_transform_start || end_search) begin
        fft_pending <= 1'b0;
      end
      if (product_done) begin
        peak_pending <= 1'b1;
      end else if (peak_clear) begin
        peak_pending <= 1'b0;
      end
      if (start_arm) begin
        capture_pending <= 1'b1;
      end else if (capture_arm) begin
        capture_pending <= 1'b0;
      end
    end
  end

  // Clock gate enables. They reset to open, so the gated units see clock
  // edges while the core reset is asserted and never leave reset holding
  // state from power-up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      front_end_clock_enable <= 1'b1;
      fft_clock_enable <= 1'b1;
      peak_clock_enable <= 1'b1;
      capture_clock_enable <= 1'b1;
    end else begin
      front_end_clock_enable <= front_end_busy || front_end_pending;
      fft_clock_enable <= fft_busy || fft_pending;
      peak_clock_enable <= peak_busy || peak_pending;
      capture_clock_enable <= capture_busy || capture_pending;
    end
  end

  // record writer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 3'd0;
      result_push <= 1'b0;
      record_written <= 1'b0;
    end else begin
      result_push <= word_push;
      record_written <= record_last;
      if (state != RECORD) begin
        word_index <= 3'd0;
      end else if (word_push) begin
        word_index <= word_index + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      result_push_data <= word_data;
    end
  end

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hypothesis_cycles <= 16'd0;
      hypotheses <= 32'd0;
      last_cycles <= 32'd0;
    end else begin
      if (launch_first || continue_search) begin
        hypothesis_cycles <= 16'd1;
      end else if (hypothesis_cycles != 16'hFFFF) begin
        hypothesis_cycles <= hypothesis_cycles + 16'd1;
      end
      if (zoom_merged) begin
        hypotheses <= hypotheses + 32'd1;
        last_cycles <= {16'd0, hypothesis_cycles};
      end
    end
  end

endmodule
