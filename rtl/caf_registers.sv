// Register map, command push and events.
// The bridge's core half presents one access for a cycle and takes the reply
// in the same cycle. A COMMAND write pushes the staged fields to the search
// controller on the next cycle, or is refused with an error and EVENTS[3]
// when the queue is full.
module caf_registers #(
  parameter int BUTTERFLY_UNITS = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        reg_access,
  input  logic        reg_write,
  input  logic [11:0] reg_address,
  input  logic [31:0] reg_write_data,
  output logic [31:0] reg_read_data,
  output logic        reg_error,

  input  logic        capture_complete,
  input  logic        capture_filling,
  input  logic        search_busy,
  input  logic [1:0]  queue_level,
  input  logic        result_not_empty,
  input  logic [31:0] hypotheses,
  input  logic [31:0] last_cycles,

  input  logic        record_written,
  input  logic        capture_done,
  input  logic        capture_aborted,

  input  logic        queue_full,
  output logic        command_push,
  output logic        command_arm,
  output logic [7:0]  command_tag,
  output logic [43:0] command_delay,
  output logic [31:0] command_delay_rate,
  output logic [31:0] command_delay_accel,
  output logic [31:0] command_doppler_rate,
  output logic [31:0] command_doppler_step,
  output logic [31:0] command_accel_step,
  output logic [6:0]  command_max_steps,

  output logic        irq
);

  localparam logic [11:0] ADDRESS_ID           = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG       = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS       = 12'h008;
  localparam logic [11:0] ADDRESS_EVENTS       = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE   = 12'h010;
  localparam logic [11:0] ADDRESS_COMMAND      = 12'h014;
  localparam logic [11:0] ADDRESS_TAG          = 12'h020;
  localparam logic [11:0] ADDRESS_DELAY_FRAC   = 12'h024;
  localparam logic [11:0] ADDRESS_DELAY_INT    = 12'h028;
  localparam logic [11:0] ADDRESS_DELAY_RATE   = 12'h02C;
  localparam logic [11:0] ADDRESS_DELAY_ACCEL  = 12'h030;
  localparam logic [11:0] ADDRESS_DOPPLER_RATE = 12'h034;
  localparam logic [11:0] ADDRESS_DOPPLER_STEP = 12'h038;
  localparam logic [11:0] ADDRESS_ACCEL_STEP   = 12'h03C;
  localparam logic [11:0] ADDRESS_MAX_STEPS    = 12'h040;
  localparam logic [11:0] ADDRESS_HYPOTHESES   = 12'h044;
  localparam logic [11:0] ADDRESS_LAST_CYCLES  = 12'h048;

  localparam logic [31:0] ID_VALUE = 32'h4843_4146;
  localparam logic [1:0]  UNITS_FIELD = 2'(BUTTERFLY_UNITS);
  localparam logic [31:0] CONFIG_VALUE = {12'd0, 4'd8, 4'd0, 4'd2, 6'd0, UNITS_FIELD};

  localparam logic [31:0] COMMAND_SEARCH = 32'd1;
  localparam logic [31:0] COMMAND_ARM    = 32'd2;

  logic [3:0] events;
  logic [3:0] irq_enable;

  // Decode
  logic [31:0] read_value;
  logic        known;
  logic        writable;

  always_comb begin
    read_value = '0;
    known = 1'b1;
    writable = 1'b0;
    case (reg_address)
      ADDRESS_ID: begin
        read_value = ID_VALUE;
      end
      ADDRESS_CONFIG: begin
        read_value = CONFIG_VALUE;
      end
      ADDRESS_STATUS: begin
        read_value[0] = capture_complete;
        read_value[1] = capture_filling;
        read_value[2] = search_busy;
        read_value[5:4] = queue_level;
        read_value[8] = result_not_empty;
      end
      ADDRESS_EVENTS: begin
        read_value[3:0] = events;
        writable = 1'b1;
      end
      ADDRESS_IRQ_ENABLE: begin
        read_value[3:0] = irq_enable;
        writable = 1'b1;
      end
      ADDRESS_COMMAND: begin
        writable = 1'b1;
      end
      ADDRESS_TAG: begin
        read_value[7:0] = command_tag;
        writable = 1'b1;
      end
      ADDRESS_DELAY_FRAC: begin
        read_value = command_delay[31:0];
        writable = 1'b1;
      end
      ADDRESS_DELAY_INT: begin
        read_value[11:0] = command_delay[43:32];
        writable = 1'b1;
      end
      ADDRESS_DELAY_RATE: begin
        read_value = command_delay_rate;
        writable = 1'b1;
      end
      ADDRESS_DELAY_ACCEL: begin
        read_value = command_delay_accel;
        writable = 1'b1;
      end
      ADDRESS_DOPPLER_RATE: begin
        read_value = command_doppler_rate;
        writable = 1'b1;
      end
      ADDRESS_DOPPLER_STEP: begin
        read_value = command_doppler_step;
        writable = 1'b1;
      end
      ADDRESS_ACCEL_STEP: begin
        read_value = command_accel_step;
        writable = 1'b1;
      end
      ADDRESS_MAX_STEPS: begin
        read_value[6:0] = command_max_steps;
        writable = 1'b1;
      end
      ADDRESS_HYPOTHESES: begin
        read_value = hypotheses;
      end
      ADDRESS_LAST_CYCLES: begin
        read_value = last_cycles;
      end
      default: begin
        known = 1'b0;
      end
    endcase
  end

  // Command checks
  logic command_write;
  logic command_valid;
  logic push_refused;
  logic push_accepted;

  assign command_write = reg_access & reg_write & (reg_address == ADDRESS_COMMAND);
  assign command_valid = (reg_write_data == COMMAND_SEARCH) | (reg_write_data == COMMAND_ARM);
  assign push_refused = command_write & command_valid & queue_full;
  assign push_accepted = command_write & command_valid & !queue_full;

  // Reply
  logic write_enable;

  assign reg_error = !known
                   | (reg_write & !writable)
                   | (command_write & !command_valid)
                   | push_refused;
  assign write_enable = reg_access & reg_write & !reg_error;
  assign reg_read_data = (reg_write | !known) ? 32'd0 : read_value;

  // Control registers
  logic [3:0] event_clear;
  logic [3:0] event_set;

  assign event_clear = (write_enable & (reg_address == ADDRESS_EVENTS)) ? reg_write_data[3:0] : 4'd0;
  assign event_set = {push_refused, capture_aborted, capture_done, record_written};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
      irq_enable <= '0;
      irq <= 1'b0;
      command_push <= 1'b0;
      command_arm <= 1'b0;
      command_tag <= '0;
      command_delay <= '0;
      command_delay_rate <= '0;
      command_delay_accel <= '0;
      command_doppler_rate <= '0;
      command_doppler_step <= '0;
      command_accel_step <= '0;
      command_max_steps <= '0;
    end else begin
      // A new event wins over a clear of the same bit in one cycle
      events <= (events & ~event_clear) | event_set;
      irq <= |(events & irq_enable);
      command_push <= push_accepted;
      if (push_accepted) begin
        command_arm <= reg_write_data == COMMAND_ARM;
      end

      if (write_enable) begin
        case (reg_address)
          ADDRESS_IRQ_ENABLE: begin
            irq_enable <= reg_write_data[3:0];
          end
          ADDRESS_TAG: begin
            command_tag <= reg_write_data[7:0];
          end
          ADDRESS_DELAY_FRAC: begin
            command_delay[31:0] <= reg_write_data;
          end
          ADDRESS_DELAY_INT: begin
            command_delay[43:32] <= reg_write_data[11:0];
          end
          ADDRESS_DELAY_RATE: begin
            command_delay_rate <= reg_write_data;
          end
          ADDRESS_DELAY_ACCEL: begin
            command_delay_accel <= reg_write_data;
          end
          ADDRESS_DOPPLER_RATE: begin
            command_doppler_rate <= reg_write_data;
          end
          ADDRESS_DOPPLER_STEP: begin
            command_doppler_step <= reg_write_data;
          end
          ADDRESS_ACCEL_STEP: begin
            command_accel_step <= reg_write_data;
          end
          ADDRESS_MAX_STEPS: begin
            command_max_steps <= reg_write_data[6:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

endmodule
