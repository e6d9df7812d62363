// APB slave in clk_apb with a four-phase request to the registers in clk_core.
// The APB half holds the address, direction and write data while its request
// is up, and the core half answers with an acknowledge that holds the reply.
// While the synchronized core reset level is active a transfer is answered at
// once with an error, and a request still open when that level rises ends the
// same way. Service mode is only chosen at the start of a transfer.
module caf_apb_bridge (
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

  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reg_access,
  output logic        reg_write,
  output logic [11:0] reg_address,
  output logic [31:0] reg_write_data,
  input  logic [31:0] reg_read_data,
  input  logic        reg_error,
  input  logic        irq
);

  // Crossing flops
  logic        request;
  logic        held_write;
  logic [11:0] held_address;
  logic [31:0] held_write_data;
  logic        acknowledge;
  logic        response_error;
  logic [31:0] response_data;
  logic        core_alive;

  // ---------------------------------------------------------------
  // clk_apb side
  // ---------------------------------------------------------------

  logic acknowledge_apb;
  logic core_alive_apb;

  caf_synchronizer u_acknowledge_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (acknowledge),
    .q     (acknowledge_apb)
  );

  // Starts from "alive" so that an access right after an APB reset is sent
  // to the core, and a core that is in fact in reset ends it with an error.
  caf_synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_core_alive_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (core_alive),
    .q     (core_alive_apb)
  );

  caf_synchronizer u_irq_sync (
    .clk   (clk_apb),
    .rst_n (rst_apb_n),
    .d     (irq),
    .q     (apb_irq)
  );

  typedef enum logic [1:0] {
    BRIDGE_IDLE,
    BRIDGE_REQUEST,
    BRIDGE_RELEASE
  } bridge_state_t;

  bridge_state_t state;
  logic          core_in_reset;
  logic          transfer_start;

  assign core_in_reset = !core_alive_apb;
  assign transfer_start = (state == BRIDGE_IDLE) & apb_psel & !(apb_penable & apb_pready);

  always_ff @(posedge clk_apb or negedge rst_apb_n) begin
    if (!rst_apb_n) begin
      state <= BRIDGE_IDLE;
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      unique case (state)
        BRIDGE_IDLE: begin
          if (transfer_start & core_in_reset) begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
          end else if (transfer_start) begin
            request <= 1'b1;
            state <= BRIDGE_REQUEST;
          end
        end
        BRIDGE_REQUEST: begin
          if (core_in_reset) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= '0;
            state <= BRIDGE_RELEASE;
          end else if (acknowledge_apb) begin
            request <= 1'b0;
            apb_pready <= 1'b1;
            apb_pslverr <= response_error;
            apb_prdata <= response_data;
            state <= BRIDGE_RELEASE;
          end
        end
        BRIDGE_RELEASE: begin
          // Wait for the acknowledge to fall, which also discards a late one
          if (!acknowledge_apb) begin
            state <= BRIDGE_IDLE;
          end
        end
        default: begin
          state <= BRIDGE_IDLE;
        end
      endcase
    end
  end

  // These have no reset on purpose: an APB reset drops the request, and the
  // core half may still take fields that its synchronizer saw up, so they
  // must not change under it.
  always_ff @(posedge clk_apb) begin
    if (transfer_start & !core_in_reset) begin
      held_write <= apb_pwrite;
      held_address <= apb_paddr;
      held_write_data <= apb_pwdata;
    end
  end

  // ---------------------------------------------------------------
  // clk_core side
  // ---------------------------------------------------------------

  logic request_core;
  logic accept;

  caf_synchronizer u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_core)
  );

  assign accept = request_core & !acknowledge & !reg_access;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
      reg_access <= 1'b0;
      reg_write <= 1'b0;
      acknowledge <= 1'b0;
      response_error <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      reg_access <= accept;
      if (accept) begin
        reg_write <= held_write;
      end
      if (reg_access) begin
        acknowledge <= 1'b1;
        response_error <= reg_error;
      end else if (!request_core) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (accept) begin
      reg_address <= held_address;
      reg_write_data <= held_write_data;
    end
    if (reg_access) begin
      response_data <= reg_read_data;
    end
  end

endmodule
