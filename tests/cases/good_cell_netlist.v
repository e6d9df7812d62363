// Cell-list check input: approved cells and a macro only
module good_cells (
  input  wire clk,
  input  wire enable,
  input  wire scan_en,
  input  wire [3:0] a,
  output wire y,
  output wire q
);

  wire gated_clk;
  wire n;
  wire [31:0] dout0;
  wire [31:0] dout1;

  sky130_fd_sc_hd__sdlclkp_4 u_gate (.CLK(clk), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sky130_fd_sc_hd__nand2_1 u_nand2 (.A(a[0]), .B(a[1]), .Y(n));
  sky130_fd_sc_hd__nor2_1 u_nor2 (.A(n), .B(a[2]), .Y(y));
  sky130_fd_sc_hd__dfxtp_2 u_flop (.CLK(gated_clk), .D(n), .Q(q));
  sky130_fd_sc_hd__conb_1 u_tie ();

  sky130_sram_1kbyte_1rw1r_32x256_8 u_sram (
    .clk0(clk), .csb0(1'b1), .web0(1'b1), .wmask0(4'b0), .addr0(8'b0), .din0(32'b0), .dout0(dout0),
    .clk1(clk), .csb1(1'b1), .addr1(8'b0), .dout1(dout1)
  );

endmodule
