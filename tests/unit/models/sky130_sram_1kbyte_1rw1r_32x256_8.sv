// Behavioural model of the 256 x 32 1rw1r macro for unit simulation.
//
// Inputs are taken on the rising edge, writes land and reads launch on the
// falling edge, and read data turns unknown shortly after the next rising edge,
// as in the kit's model. A same-cycle write and read of one word is an error.
`timescale 1ns / 1ps
module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input  logic        clk0,
  input  logic        csb0,
  input  logic        web0,
  input  logic [3:0]  wmask0,
  input  logic [7:0]  addr0,
  input  logic [31:0] din0,
  output logic [31:0] dout0,
  input  logic        clk1,
  input  logic        csb1,
  input  logic [7:0]  addr1,
  output logic [31:0] dout1
);

  localparam real READ_DELAY = 3.0;
  localparam real HOLD_TIME = 1.0;

  logic [31:0] mem [0:255];
  logic        csb0_reg;
  logic        web0_reg;
  logic [3:0]  wmask0_reg;
  logic [7:0]  addr0_reg;
  logic [31:0] din0_reg;
  logic        csb1_reg;
  logic [7:0]  addr1_reg;

  always @(posedge clk0) begin
    csb0_reg <= csb0;
    web0_reg <= web0;
    wmask0_reg <= wmask0;
    addr0_reg <= addr0;
    din0_reg <= din0;
    dout0 <= #(HOLD_TIME) 'x;
  end

  always @(posedge clk1) begin
    csb1_reg <= csb1;
    addr1_reg <= addr1;
    if (!csb0 && !web0 && !csb1 && addr0 == addr1) begin
      $error("%m: write and read of word %0d in one cycle", addr0);
    end
    dout1 <= #(HOLD_TIME) 'x;
  end

  always @(negedge clk0) begin
    if (!csb0_reg && !web0_reg) begin
      for (int i = 0; i < 4; i++) begin
        if (wmask0_reg[i]) begin
          mem[addr0_reg][8 * i +: 8] <= din0_reg[8 * i +: 8];
        end
      end
    end
    if (!csb0_reg && web0_reg) begin
      dout0 <= #(READ_DELAY) mem[addr0_reg];
    end
  end

  always @(negedge clk1) begin
    if (!csb1_reg) begin
      dout1 <= #(READ_DELAY) mem[addr1_reg];
    end
  end

endmodule
