// The FFT sequencer as the rest of the block sees it, for a proof of its reset behaviour
//
// Every input of the sequencer comes from a register that the core reset clears, so here each is
// a free input through such a register. The sequencer runs on the FFT clock gate, whose enable
// register the core reset sets. transform_done is read only by registers that the core reset
// clears (the search controller's pending flags and the peak unit's merge input), so one such
// register stands for them. The write address and selects matter only with write_enable set:
// the spectrum banks ignore their write port otherwise, and nothing reads its data output.
module caf_fft_sequencer_env #(
  parameter int BUTTERFLY_UNITS = 1,
  localparam int LANES = 2 * BUTTERFLY_UNITS
) (
  input  logic                            clk_core,
  input  logic                            rst_core_n,

  input  logic                            clock_enable_next,
  input  logic                            load_start_next,
  input  logic                            load_zoom_next,
  input  logic                            load_valid_next,
  input  logic [9:0]                      load_address_next,
  input  logic                            transform_start_next,
  input  logic [1:0]                      write_headroom_next,

  output logic                            busy,
  output logic                            transform_done_seen,
  output logic [4:0]                      block_exponent,
  output logic [3:0]                      read_enable,
  output logic [3:0][7:0]                 read_address,
  output logic [LANES-1:0][1:0]           read_bank,
  output logic [BUTTERFLY_UNITS-1:0][8:0] twiddle_index,
  output logic [1:0]                      stage_shift,
  output logic [3:0]                      write_enable,
  output logic [3:0][7:0]                 write_address_seen,
  output logic [3:0][LANES:0]             write_select_seen,
  output logic [LANES-1:0]                peak_valid,
  output logic [LANES-1:0][9:0]           peak_bin
);

  // core reset as at the top level, out of scan
  logic core_rst_n;

  caf_reset_synchronizer u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  // FFT clock gate
  logic clock_enable;
  logic fft_clk;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      clock_enable <= 1'b1;
    end else begin
      clock_enable <= clock_enable_next;
    end
  end

  caf_clock_gate u_fft_clock_gate (
    .clk         (clk_core),
    .enable      (clock_enable),
    .test_enable (1'b0),
    .gated_clk   (fft_clk)
  );

  // inputs from registers of the core domain
  logic       load_start;
  logic       load_zoom;
  logic       load_valid;
  logic [9:0] load_address;
  logic       transform_start;
  logic [1:0] write_headroom;

  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      load_start <= 1'b0;
      load_zoom <= 1'b0;
      load_valid <= 1'b0;
      load_address <= '0;
      transform_start <= 1'b0;
      write_headroom <= 2'd0;
    end else begin
      load_start <= load_start_next;
      load_zoom <= load_zoom_next;
      load_valid <= load_valid_next;
      load_address <= load_address_next;
      transform_start <= transform_start_next;
      write_headroom <= write_headroom_next;
    end
  end

  logic                  transform_done;
  logic [3:0][7:0]       write_address;
  logic [3:0][LANES:0]   write_select;

  caf_fft_sequencer #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_sequencer (
    .clk             (fft_clk),
    .rst_n           (core_rst_n),
    .load_start      (load_start),
    .load_zoom       (load_zoom),
    .load_valid      (load_valid),
    .load_address    (load_address),
    .transform_start (transform_start),
    .busy            (busy),
    .transform_done  (transform_done),
    .block_exponent  (block_exponent),
    .read_enable     (read_enable),
    .read_address    (read_address),
    .read_bank       (read_bank),
    .twiddle_index   (twiddle_index),
    .stage_shift     (stage_shift),
    .write_enable    (write_enable),
    .write_address   (write_address),
    .write_select    (write_select),
    .write_headroom  (write_headroom),
    .peak_valid      (peak_valid),
    .peak_bin        (peak_bin)
  );

  // reader of transform_done
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      transform_done_seen <= 1'b0;
    end else begin
      transform_done_seen <= transform_done;
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      write_address_seen[bank] = write_enable[bank] ? write_address[bank] : '0;
      write_select_seen[bank] = write_enable[bank] ? write_select[bank] : '0;
    end
  end

endmodule
