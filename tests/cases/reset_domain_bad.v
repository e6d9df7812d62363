// Reset-domain check input: the good netlist with one flop of each kind of fault
module hongze_caf (
  input  wire clk_core,
  input  wire clk_sample,
  input  wire clk_apb,
  input  wire rst_core_n,
  input  wire rst_sample_n,
  input  wire rst_apb_n,
  input  wire scan_mode,
  input  wire scan_en,
  input  wire enable,
  input  wire [2:0] d,
  output wire [3:0] q
);

  wire one;
  wire core_stage0, core_stage1, core_rst_n, core_rst_buf, core_rst_inv, core_rst_inv2;
  wire sample_stage0, sample_stage1, sample_rst_n;
  wire apb_stage0, apb_stage1, apb_rst_n;
  wire clk_core_buf, gated_clk;
  wire [3:0] unused_n;
  wire core_rst_odd;
  wire logic_clock;

  sky130_fd_sc_hd__conb_1 u_tie (.HI(one));

  // core
  sky130_fd_sc_hd__dfrtp_2 core_sync0 (.CLK(clk_core), .D(one), .RESET_B(rst_core_n), .Q(core_stage0));
  sky130_fd_sc_hd__dfrtp_2 core_sync1 (.CLK(clk_core), .D(core_stage0), .RESET_B(rst_core_n), .Q(core_stage1));
  sky130_fd_sc_hd__mux2_2 core_scan_mux (.A0(core_stage1), .A1(rst_core_n), .S(scan_mode), .X(core_rst_n));
  sky130_fd_sc_hd__buf_4 core_reset_buffer (.A(core_rst_n), .X(core_rst_buf));
  sky130_fd_sc_hd__inv_2 core_reset_inverter1 (.A(core_rst_buf), .Y(core_rst_inv));
  sky130_fd_sc_hd__inv_2 core_reset_inverter2 (.A(core_rst_inv), .Y(core_rst_inv2));
  sky130_fd_sc_hd__clkbuf_4 core_clock_buffer (.A(clk_core), .X(clk_core_buf));
  sky130_fd_sc_hd__sdlclkp_4 core_clock_gate (.CLK(clk_core_buf), .GATE(enable), .SCE(scan_en), .GCLK(gated_clk));
  sky130_fd_sc_hd__dfrtp_2 core_flop (.CLK(gated_clk), .D(d[0]), .RESET_B(core_rst_inv2), .Q(q[0]));
  sky130_fd_sc_hd__dfxtp_2 core_plain_flop (.CLK(clk_core_buf), .D(d[0]), .Q());

  // sample
  sky130_fd_sc_hd__dfrtp_2 sample_sync0 (.CLK(clk_sample), .D(one), .RESET_B(rst_sample_n), .Q(sample_stage0));
  sky130_fd_sc_hd__dfrtp_2 sample_sync1 (.CLK(clk_sample), .D(sample_stage0), .RESET_B(rst_sample_n), .Q(sample_stage1));
  sky130_fd_sc_hd__mux2_2 sample_scan_mux (.A0(sample_stage1), .A1(rst_sample_n), .S(scan_mode), .X(sample_rst_n));
  sky130_fd_sc_hd__dfrtp_2 sample_flop (.CLK(clk_sample), .D(d[1]), .RESET_B(sample_rst_n), .Q(q[1]));
  sky130_fd_sc_hd__dfrtp_2 sample_flop_core_reset (.CLK(clk_sample), .D(d[1]), .RESET_B(core_rst_buf), .Q(unused_n[1]));
  sky130_fd_sc_hd__dfrtp_2 sample_flop_raw_reset (.CLK(clk_sample), .D(d[1]), .RESET_B(rst_sample_n), .Q(unused_n[2]));
  sky130_fd_sc_hd__dfrtp_2 sample_flop_first_stage (.CLK(clk_sample), .D(d[1]), .RESET_B(sample_stage0), .Q(unused_n[3]));

  // apb
  sky130_fd_sc_hd__dfrtp_2 apb_sync0 (.CLK(clk_apb), .D(one), .RESET_B(rst_apb_n), .Q(apb_stage0));
  sky130_fd_sc_hd__dfrtp_2 apb_sync1 (.CLK(clk_apb), .D(apb_stage0), .RESET_B(rst_apb_n), .Q(apb_stage1));
  sky130_fd_sc_hd__mux2_2 apb_scan_mux (.A0(apb_stage1), .A1(rst_apb_n), .S(scan_mode), .X(apb_rst_n));
  sky130_fd_sc_hd__sdfrtp_1 apb_flop (.CLK(clk_apb), .D(d[2]), .SCD(q[1]), .SCE(scan_en), .RESET_B(apb_rst_n), .Q(q[2]));
  sky130_fd_sc_hd__inv_2 core_reset_inverter3 (.A(core_rst_n), .Y(core_rst_odd));
  sky130_fd_sc_hd__and2_1 apb_clock_and (.A(clk_apb), .B(enable), .X(logic_clock));
  sky130_fd_sc_hd__dfrtp_2 apb_flop_logic_clock (.CLK(logic_clock), .D(q[2]), .RESET_B(apb_rst_n), .Q(unused_n[0]));
  sky130_fd_sc_hd__dfrtp_2 core_flop_inverted_reset (.CLK(clk_core), .D(q[2]), .RESET_B(core_rst_odd), .Q(q[3]));

endmodule
