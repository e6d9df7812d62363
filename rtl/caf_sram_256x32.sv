// Spectrum bank: 256 x 32 macro with rising-edge read capture.
module caf_sram_256x32 (
  input  logic        clk,

  // port 0: read/write
  input  logic        port0_enable,
  input  logic        port0_write,
  input  logic [3:0]  port0_byte_mask,
  input  logic [7:0]  port0_address,
  input  logic [31:0] port0_write_data,
  output logic [31:0] port0_read_data,

  // port 1: read
  input  logic        port1_enable,
  input  logic [7:0]  port1_address,
  output logic [31:0] port1_read_data
);

  logic [31:0] macro_dout0;
  logic [31:0] macro_dout1;

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk),
    .csb0   (~port0_enable),
    .web0   (~port0_write),
    .wmask0 (port0_byte_mask),
    .addr0  (port0_address),
    .din0   (port0_write_data),
    .dout0  (macro_dout0),
    .clk1   (clk),
    .csb1   (~port1_enable),
    .addr1  (port1_address),
    .dout1  (macro_dout1)
  );

  // The macro drives dout after the falling edge and holds it only until just
  // after the next rising edge, so we capture on that rising edge beside the pins.
  always_ff @(posedge clk) begin
    port0_read_data <= macro_dout0;
    port1_read_data <= macro_dout1;
  end

endmodule
