// The APB bridge between an AMBA 3 APB master and a core reset that lasts over several APB edges
//
// The master's choices (start, direction, address, data) and the register side are free inputs, so
// an equivalence check of two copies of this block covers every master that keeps to the protocol.
// The master is reset by rst_apb_n unless master_keeps_state is high, which covers a master that
// holds its transfer through the APB reset as well as one that shares it.
// A core reset requested on core_reset_request stays asserted until RESET_EDGES rising edges of
// clk_apb have passed after the request drops. The specification's 200 ns with clk_apb at 20 ns is
// ten such edges, and the core clock is left free.
module caf_apb_bridge_env #(
  parameter int RESET_EDGES = 3
) (
  input  logic        clk_apb,
  input  logic        rst_apb_n,
  input  logic        clk_core,
  input  logic        core_reset_request,

  input  logic        master_keeps_state,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,

  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        irq,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data
);

  // core reset of at least RESET_EDGES APB edges
  logic [3:0] reset_count;
  logic       rst_core_n;

  always_ff @(posedge clk_apb or posedge core_reset_request) begin
    if (core_reset_request) begin
      reset_count <= 4'(RESET_EDGES);
    end else if (reset_count != 4'd0) begin
      reset_count <= reset_count - 4'd1;
    end
  end

  assign rst_core_n = !core_reset_request && reset_count == 4'd0;

  // reset synchronizers as at the top level, out of scan
  logic core_rst_n;
  logic apb_rst_n;

  caf_reset_synchronizer u_core_reset_sync (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .scan_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  caf_reset_synchronizer u_apb_reset_sync (
    .clk        (clk_apb),
    .rst_n      (rst_apb_n),
    .scan_mode  (1'b0),
    .rst_sync_n (apb_rst_n)
  );

  // master: setup, then access until pready, then idle or the next setup
  typedef enum logic [1:0] {
    MASTER_IDLE,
    MASTER_SETUP,
    MASTER_ACCESS
  } master_state_t;

  master_state_t master_state;
  logic          next_setup;
  logic          apb_pwrite;
  logic [11:0]   apb_paddr;
  logic [31:0]   apb_pwdata;

  assign next_setup = start && (master_state == MASTER_IDLE || (master_state == MASTER_ACCESS && apb_pready));

  logic master_rst_n;

  assign master_rst_n = rst_apb_n || master_keeps_state;

  always_ff @(posedge clk_apb or negedge master_rst_n) begin
    if (!master_rst_n) begin
      master_state <= MASTER_IDLE;
      apb_pwrite <= 1'b0;
      apb_paddr <= '0;
      apb_pwdata <= '0;
    end else begin
      if (next_setup) begin
        master_state <= MASTER_SETUP;
        apb_pwrite <= write;
        apb_paddr <= address;
        apb_pwdata <= write_data;
      end else if (master_state == MASTER_SETUP) begin
        master_state <= MASTER_ACCESS;
      end else if (master_state == MASTER_ACCESS && apb_pready) begin
        master_state <= MASTER_IDLE;
      end
    end
  end

  assign apb_psel = master_state != MASTER_IDLE;
  assign apb_penable = master_state == MASTER_ACCESS;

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

endmodule

// The same block with both clocks taken from one base clock, so that the clock periods can be
// bounded: at most two clk_core edges fall between two clk_apb edges, as with the specification's
// 12 ns and 20 ns (three would need 36 ns). tick_core and tick_apb choose the edges.
module caf_apb_bridge_clocked_env (
  input  logic        clk,
  input  logic        tick_apb,
  input  logic        tick_core,
  input  logic        rst_apb_n,
  input  logic        core_reset_request,

  input  logic        master_keeps_state,
  input  logic        start,
  input  logic        write,
  input  logic [11:0] address,
  input  logic [31:0] write_data,

  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        irq,

  output logic        apb_psel,
  output logic        apb_penable,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        apb_irq,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data
);

  logic [1:0] core_edges;
  logic       core_enable;
  logic       clk_apb;
  logic       clk_core;

  assign core_enable = tick_core && core_edges != 2'd2;

  always_ff @(posedge clk) begin
    if (tick_apb) begin
      core_edges <= 2'd0;
    end else if (core_enable) begin
      core_edges <= core_edges + 2'd1;
    end
  end

  caf_clock_gate u_apb_clock (
    .clk         (clk),
    .enable      (tick_apb),
    .test_enable (1'b0),
    .gated_clk   (clk_apb)
  );

  caf_clock_gate u_core_clock (
    .clk         (clk),
    .enable      (core_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_core)
  );

  caf_apb_bridge_env u_env (
    .clk_apb            (clk_apb),
    .rst_apb_n          (rst_apb_n),
    .clk_core           (clk_core),
    .core_reset_request (core_reset_request),
    .master_keeps_state (master_keeps_state),
    .start              (start),
    .write              (write),
    .address            (address),
    .write_data         (write_data),
    .reg_read_data      (reg_read_data),
    .reg_error          (reg_error),
    .irq                (irq),
    .apb_psel           (apb_psel),
    .apb_penable        (apb_penable),
    .apb_prdata         (apb_prdata),
    .apb_pready         (apb_pready),
    .apb_pslverr        (apb_pslverr),
    .apb_irq            (apb_irq),
    .reg_access         (reg_access),
    .reg_write          (reg_write),
    .reg_address        (reg_address),
    .reg_write_data     (reg_write_data)
  );

endmodule
