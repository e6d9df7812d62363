// In-place 1,024-point transform over four spectrum banks.
module caf_fft_engine #(
  parameter int BUTTERFLY_UNITS = 2,
  localparam int LANES = 2 * BUTTERFLY_UNITS
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // load pass
  input  logic                  load_start,
  input  logic                  load_zoom,
  input  logic                  load_valid,
  input  logic [9:0]            load_address,
  input  logic [31:0]           load_data,

  // transform
  input  logic                  transform_start,
  output logic                  busy,
  output logic                  transform_done,
  output logic [4:0]            block_exponent,

  // last-stage bins
  output logic [LANES-1:0]      peak_valid,
  output logic [LANES*10-1:0]   peak_bin,
  output logic [LANES*32-1:0]   peak_data
);

  logic [3:0]                      read_enable;
  logic [3:0][7:0]                 read_address;
  logic [LANES-1:0][1:0]           read_bank;
  logic [BUTTERFLY_UNITS-1:0][8:0] twiddle_index;
  logic [1:0]                      stage_shift;
  logic [3:0]                      write_enable;
  logic [3:0][7:0]                 write_address;
  logic [3:0][LANES:0]             write_select;
  logic [1:0]                      write_headroom;
  logic [LANES-1:0][9:0]           lane_bin;
  logic [LANES-1:0][31:0]          lane_read_data;
  logic [LANES-1:0][31:0]          lane_write_data;
  logic [3:0]                      bank_read_enable;
  logic [3:0][7:0]                 bank_read_address;
  logic [3:0][31:0]                bank_read_data;
  logic [3:0]                      bank_write_enable;
  logic [3:0][7:0]                 bank_write_address;
  logic [3:0][31:0]                bank_write_data;

  caf_fft_sequencer #(
    .BUTTERFLY_UNITS (BUTTERFLY_UNITS)
  ) u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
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
    .peak_bin        (lane_bin)
  );

  caf_bank_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk                (clk),
    .rst_n              (rst_n),
    .read_enable        (read_enable),
    .read_address       (read_address),
    .read_bank          (read_bank),
    .lane_read_data     (lane_read_data),
    .lane_write_data    (lane_write_data),
    .load_data          (load_data),
    .write_enable       (write_enable),
    .write_address      (write_address),
    .write_select       (write_select),
    .write_headroom     (write_headroom),
    .bank_read_enable   (bank_read_enable),
    .bank_read_address  (bank_read_address),
    .bank_read_data     (bank_read_data),
    .bank_write_enable  (bank_write_enable),
    .bank_write_address (bank_write_address),
    .bank_write_data    (bank_write_data)
  );

  // butterflies, lane 2u is x[a] and lane 2u + 1 is x[a + h]
  for (genvar unit = 0; unit < BUTTERFLY_UNITS; unit++) begin : g_butterfly
    caf_butterfly u_butterfly (
      .clk           (clk),
      .twiddle_index (twiddle_index[unit]),
      .shift         (stage_shift),
      .a_data        (lane_read_data[2 * unit]),
      .b_data        (lane_read_data[2 * unit + 1]),
      .x_data        (lane_write_data[2 * unit]),
      .y_data        (lane_write_data[2 * unit + 1])
    );
  end

  assign peak_bin = lane_bin;
  assign peak_data = lane_write_data;

  // spectrum banks, written through port 0 and read through port 1
  caf_sram_256x32 u_bank0 (
    .clk              (clk),
    .port0_enable     (bank_write_enable[0]),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hf),
    .port0_address    (bank_write_address[0]),
    .port0_write_data (bank_write_data[0]),
    .port0_read_data  (),
    .port1_enable     (bank_read_enable[0]),
    .port1_address    (bank_read_address[0]),
    .port1_read_data  (bank_read_data[0])
  );

  caf_sram_256x32 u_bank1 (
    .clk              (clk),
    .port0_enable     (bank_write_enable[1]),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hf),
    .port0_address    (bank_write_address[1]),
    .port0_write_data (bank_write_data[1]),
    .port0_read_data  (),
    .port1_enable     (bank_read_enable[1]),
    .port1_address    (bank_read_address[1]),
    .port1_read_data  (bank_read_data[1])
  );

  caf_sram_256x32 u_bank2 (
    .clk              (clk),
    .port0_enable     (bank_write_enable[2]),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hf),
    .port0_address    (bank_write_address[2]),
    .port0_write_data (bank_write_data[2]),
    .port0_read_data  (),
    .port1_enable     (bank_read_enable[2]),
    .port1_address    (bank_read_address[2]),
    .port1_read_data  (bank_read_data[2])
  );

  caf_sram_256x32 u_bank3 (
    .clk              (clk),
    .port0_enable     (bank_write_enable[3]),
    .port0_write      (1'b1),
    .port0_byte_mask  (4'hf),
    .port0_address    (bank_write_address[3]),
    .port0_write_data (bank_write_data[3]),
    .port0_read_data  (),
    .port1_enable     (bank_read_enable[3]),
    .port1_address    (bank_read_address[3]),
    .port1_read_data  (bank_read_data[3])
  );

endmodule
