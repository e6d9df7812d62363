// Cell-list check input: four cells that the approved list removes, one for each rule
module bad_cells (
  input  wire clk,
  input  wire set_n,
  input  wire [3:0] a,
  output wire y,
  output wire q,
  output wire l,
  output wire z
);

  wire n;

  // four in series
  sky130_fd_sc_hd__nand4_2 u_nand4 (.A(a[0]), .B(a[1]), .C(a[2]), .D(a[3]), .Y(n));

  // drive 0
  sky130_fd_sc_hd__o21ai_0 u_o21ai (.A1(n), .A2(a[0]), .B1(a[1]), .Y(y));

  // asynchronous set
  sky130_fd_sc_hd__dfstp_2 u_flop (.CLK(clk), .D(n), .SET_B(set_n), .Q(q));

  // latch outside the clock gate
  sky130_fd_sc_hd__dlxtp_1 u_latch (.GATE(clk), .D(n), .Q(l));

  // approved
  sky130_fd_sc_hd__nand2_1 u_nand2 (.A(a[2]), .B(a[3]), .Y(z));

endmodule
