// Hongze-CAF top level: reset synchronizers, clock gates, memories and units
module hongze_caf #(
  parameter int BUTTERFLY_UNITS = 1
) (
  // sample ports
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        sample_a_valid,
  output logic        sample_a_ready,
  input  logic [31:0] sample_a_data,
  input  logic        sample_b_valid,
  output logic        sample_b_ready,
  input  logic [31:0] sample_b_data,

  // result port
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data,

  // APB
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,

  // scan
  input  logic        scan_en,
  input  logic        scan_mode,
  // The chains are stitched after placement, so scan_in has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out
);

  localparam int LANES = 2 * BUTTERFLY_UNITS;

  assign scan_out = 8'd0;

  // resets
  logic core_rst_n;
  logic sample_rst_n;
  logic apb_rst_n;

  caf_reset_synchronizer u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  caf_reset_synchronizer u_sample_reset_sync (
    .clk        (clk_sample),
    .rst_n      (rst_sample_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (sample_rst_n)
  );

  caf_reset_synchronizer u_apb_reset_sync (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (apb_rst_n)
  );

  // clock gates
  logic front_end_clock_enable;
  logic fft_clock_enable;
  logic peak_clock_enable;
  logic capture_clock_enable;
  logic front_end_clk;
  logic fft_clk;
  logic peak_clk;
  logic capture_clk;

  caf_clock_gate u_front_end_clock_gate (
    .clk         (clk_core),
    .enable      (front_end_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (front_end_clk)
  );

  caf_clock_gate u_fft_clock_gate (
    .clk         (clk_core),
    .enable      (fft_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (fft_clk)
  );

  caf_clock_gate u_peak_clock_gate (
    .clk         (clk_core),
    .enable      (peak_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  caf_clock_gate u_capture_clock_gate (
    .clk         (clk_core),
    .enable      (capture_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // sample FIFO
  logic        fifo_arm;
  logic        sample_reset_active;
  logic        pair_valid;
  logic        pair_ready;
  logic [63:0] pair_data;

  caf_sample_fifo u_sample_fifo (
    .clk_sample          (clk_sample),
    .rst_sample_n        (sample_rst_n),
    .sample_a_valid      (sample_a_valid),
    .sample_a_ready      (sample_a_ready),
    .sample_a_data       (sample_a_data),
    .sample_b_valid      (sample_b_valid),
    .sample_b_ready      (sample_b_ready),
    .sample_b_data       (sample_b_data),
    .clk_core            (clk_core),
    .rst_core_n          (core_rst_n),
    .capture_arm         (fifo_arm),
    .sample_reset_active (sample_reset_active),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair_data           (pair_data)
  );

  // capture writer
  logic        capture_arm;
  logic        capture_a0_write;
  logic        capture_a1_write;
  logic [8:0]  capture_a_address;
  logic [31:0] capture_a_write_data;
  logic        capture_b_even_write;
  logic        capture_b_odd_write;
  logic [8:0]  capture_b_address;
  logic [31:0] capture_b_write_data;
  logic        capture_filling;
  logic        capture_complete;
  logic        capture_done;
  logic        capture_aborted;
  logic        capture_busy;

  caf_capture_writer u_capture_writer (
    .clk                 (capture_clk),
    .rst_n               (core_rst_n),
    .arm                 (capture_arm),
    .capture_arm         (fifo_arm),
    .sample_reset_active (sample_reset_active),
    .pair_valid          (pair_valid),
    .pair_ready          (pair_ready),
    .pair_data           (pair_data),
    .a0_write            (capture_a0_write),
    .a1_write            (capture_a1_write),
    .a_address           (capture_a_address),
    .a_write_data        (capture_a_write_data),
    .b_even_write        (capture_b_even_write),
    .b_odd_write         (capture_b_odd_write),
    .b_address           (capture_b_address),
    .b_write_data        (capture_b_write_data),
    .capture_filling     (capture_filling),
    .capture_complete    (capture_complete),
    .capture_done        (capture_done),
    .capture_aborted     (capture_aborted),
    .busy                (capture_busy)
  );

  // front end capture reads
  logic        front_end_a_read;
  logic [9:0]  front_end_a_address;
  logic [31:0] a0_read_data;
  logic [31:0] a1_read_data;
  logic        front_end_b_read;
  logic [8:0]  b_even_address0;
  logic [8:0]  b_even_address1;
  logic [8:0]  b_odd_address0;
  logic [8:0]  b_odd_address1;
  logic [31:0] b_even_read_data0;
  logic [31:0] b_even_read_data1;
  logic [31:0] b_odd_read_data0;
  logic [31:0] b_odd_read_data1;

  // capture memories, A port 0 only writes
  /* verilator lint_off PINCONNECTEMPTY */
  caf_sram_512x32 u_capture_a0 (
    .clk              (clk_core),
    .port0_enable     (capture_a0_write),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hF),
    .port0_address    (capture_a_address),
    .port0_write_data (capture_a_write_data),
    .port0_read_data  (),
    .port1_enable     (front_end_a_read && !front_end_a_address[9]),
    .port1_address    (front_end_a_address[8:0]),
    .port1_read_data  (a0_read_data)
  );

  caf_sram_512x32 u_capture_a1 (
    .clk              (clk_core),
    .port0_enable     (capture_a1_write),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hF),
    .port0_address    (capture_a_address),
    .port0_write_data (capture_a_write_data),
    .port0_read_data  (),
    .port1_enable     (front_end_a_read && front_end_a_address[9]),
    .port1_address    (front_end_a_address[8:0]),
    .port1_read_data  (a1_read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // B port 0 belongs to the capture writer while a capture fills and to the
  // front end otherwise. The controller starts no pass while a capture fills.
  caf_sram_512x32 u_capture_b_even (
    .clk              (clk_core),
    .port0_enable     (capture_filling ? capture_b_even_write : front_end_b_read),
    .port0_write      (capture_filling),
    .port0_byte_mask  (4'hF),
    .port0_address    (capture_filling ? capture_b_address : b_even_address0),
    .port0_write_data (capture_b_write_data),
    .port0_read_data  (b_even_read_data0),
    .port1_enable     (front_end_b_read),
    .port1_address    (b_even_address1),
    .port1_read_data  (b_even_read_data1)
  );

  caf_sram_512x32 u_capture_b_odd (
    .clk              (clk_core),
    .port0_enable     (capture_filling ? capture_b_odd_write : front_end_b_read),
    .port0_write      (capture_filling),
    .port0_byte_mask  (4'hF),
    .port0_address    (capture_filling ? capture_b_address : b_odd_address0),
    .port0_write_data (capture_b_write_data),
    .port0_read_data  (b_odd_read_data0),
    .port1_enable     (front_end_b_read),
    .port1_address    (b_odd_address1),
    .port1_read_data  (b_odd_read_data1)
  );

  // front end
  logic        front_end_start;
  logic        pass_zoom;
  logic [43:0] front_end_delay;
  logic [31:0] front_end_delay_rate;
  logic [31:0] front_end_delay_accel;
  logic [31:0] front_end_doppler;
  logic [9:0]  front_end_coarse_peak;
  logic        front_end_busy;
  logic        front_end_done;
  logic        load_valid;
  logic [9:0]  load_address;
  logic [31:0] load_data;

  caf_front_end u_front_end (
    .clk               (front_end_clk),
    .rst_n             (core_rst_n),
    .start             (front_end_start),
    .zoom              (pass_zoom),
    .delay             (front_end_delay),
    .delay_rate        (front_end_delay_rate),
    .delay_accel       (front_end_delay_accel),
    .doppler           (front_end_doppler),
    .coarse_peak       (front_end_coarse_peak),
    .busy              (front_end_busy),
    .done              (front_end_done),
    .a_read            (front_end_a_read),
    .a_address         (front_end_a_address),
    .a0_read_data      (a0_read_data),
    .a1_read_data      (a1_read_data),
    .b_read            (front_end_b_read),
    .b_even_address0   (b_even_address0),
    .b_even_address1   (b_even_address1),
    .b_odd_address0    (b_odd_address0),
    .b_odd_address1    (b_odd_address1),
    .b_even_read_data0 (b_even_read_data0),
    .b_even_read_data1 (b_even_read_data1),
    .b_odd_read_data0  (b_odd_read_data0),
    .b_odd_read_data1  (b_odd_read_data1),
    .load_valid        (load_valid),
    .load_address      (load_address),
    .load_data         (load_data)
  );

  // FFT engine
  logic                  fft_load_start;
  logic                  fft_transform_start;
  logic                  fft_busy;
  logic                  fft_transform_done;
  logic [4:0]            fft_block_exponent;
  logic [LANES-1:0]      lane_valid;
  logic [LANES*10-1:0]   lane_bin;
  logic [LANES*32-1:0]   lane_data;

  caf_fft_engine #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_fft_engine (
    .clk             (fft_clk),
    .rst_n           (core_rst_n),
    .load_start      (fft_load_start),
    .load_zoom       (pass_zoom),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .load_data       (load_data),
    .transform_start (fft_transform_start),
    .busy            (fft_busy),
    .transform_done  (fft_transform_done),
    .block_exponent  (fft_block_exponent),
    .peak_valid      (lane_valid),
    .peak_bin        (lane_bin),
    .peak_data       (lane_data)
  );

  // peak unit
  logic         peak_clear;
  logic         peak_busy;
  logic         peak_done;
  logic [39:0]  peak_top_bin;
  logic [127:0] peak_top_magnitude;

  caf_peak_unit #(
    .LANES (LANES)
  ) u_peak_unit (
    .clk           (peak_clk),
    .rst_n         (core_rst_n),
    .clear         (peak_clear),
    .peak_valid    (lane_valid),
    .peak_bin      (lane_bin),
    .peak_data     (lane_data),
    .merge         (fft_transform_done),
    .busy          (peak_busy),
    .done          (peak_done),
    .top_bin       (peak_top_bin),
    .top_magnitude (peak_top_magnitude)
  );

  // register interface
  logic        reg_access;
  logic        reg_write;
  logic [11:0] reg_address;
  logic [31:0] reg_write_data;
  logic [31:0] reg_read_data;
  logic        reg_error;
  logic        irq;

  caf_apb_bridge u_apb_bridge (
    .clk_apb        (clk_apb),
    .rst_apb_n      (apb_rst_n),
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
    .rst_core_n     (core_rst_n),
    .reg_access     (reg_access),
    .reg_write      (reg_write),
    .reg_address    (reg_address),
    .reg_write_data (reg_write_data),
    .reg_read_data  (reg_read_data),
    .reg_error      (reg_error),
    .irq            (irq)
  );

  // registers
  logic        search_busy;
  logic [1:0]  queue_level;
  logic        queue_full;
  logic        result_not_empty;
  logic [31:0] hypotheses;
  logic [31:0] last_cycles;
  logic        record_written;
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

  caf_registers #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_registers (
    .clk                  (clk_core),
    .rst_n                (core_rst_n),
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
    .hypotheses           (hypotheses),
    .last_cycles          (last_cycles),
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

  // search controller
  logic        result_push;
  logic [63:0] result_push_data;
  logic        result_full;

  caf_search_controller u_search_controller (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .command_push           (command_push),
    .command_arm            (command_arm),
    .command_tag            (command_tag),
    .command_delay          (command_delay),
    .command_delay_rate     (command_delay_rate),
    .command_delay_accel    (command_delay_accel),
    .command_doppler_rate   (command_doppler_rate),
    .command_doppler_step   (command_doppler_step),
    .command_accel_step     (command_accel_step),
    .command_max_steps      (command_max_steps),
    .queue_full             (queue_full),
    .queue_level            (queue_level),
    .search_busy            (search_busy),
    .record_written         (record_written),
    .hypotheses             (hypotheses),
    .last_cycles            (last_cycles),
    .capture_arm            (capture_arm),
    .capture_busy           (capture_busy),
    .capture_complete       (capture_complete),
    .front_end_start        (front_end_start),
    .pass_zoom              (pass_zoom),
    .front_end_delay        (front_end_delay),
    .front_end_delay_rate   (front_end_delay_rate),
    .front_end_delay_accel  (front_end_delay_accel),
    .front_end_doppler      (front_end_doppler),
    .front_end_coarse_peak  (front_end_coarse_peak),
    .front_end_busy         (front_end_busy),
    .front_end_done         (front_end_done),
    .fft_load_start         (fft_load_start),
    .fft_transform_start    (fft_transform_start),
    .fft_busy               (fft_busy),
    .fft_transform_done     (fft_transform_done),
    .fft_block_exponent     (fft_block_exponent),
    .peak_clear             (peak_clear),
    .peak_busy              (peak_busy),
    .peak_done              (peak_done),
    .peak_top_bin           (peak_top_bin),
    .peak_top_magnitude     (peak_top_magnitude),
    .result_push            (result_push),
    .result_push_data       (result_push_data),
    .result_full            (result_full),
    .front_end_clock_enable (front_end_clock_enable),
    .fft_clock_enable       (fft_clock_enable),
    .peak_clock_enable      (peak_clock_enable),
    .capture_clock_enable   (capture_clock_enable)
  );

  // result FIFO
  caf_result_fifo u_result_fifo (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .push         (result_push),
    .push_data    (result_push_data),
    .full         (result_full),
    .not_empty    (result_not_empty),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data)
  );

endmodule
