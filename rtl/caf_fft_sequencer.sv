// Stage and butterfly order of the in-place transform, with block floating point.
//
// A stage issues one read per lane and cycle in counter order, and each issue
// travels down a pipe of counter copies that later drives the butterfly twiddles,
// the write-back to the same addresses and the last-stage bins. A stage ends when
// its last write has reached the bank, and the headroom of its written words then
// sets the next stage's shift. During a zoom load the banks' idle write ports
// clear bank words 32 to 255, which hold transform addresses 128 to 1023.
module caf_fft_sequencer #(
  parameter int BUTTERFLY_UNITS = 2,
  localparam int LANES = 2 * BUTTERFLY_UNITS
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // load pass
  input  logic                         load_start,
  input  logic                         load_zoom,
  input  logic                         load_valid,
  input  logic [9:0]                   load_address,

  // transform
  input  logic                         transform_start,
  output logic                         busy,
  output logic                         transform_done,
  output logic [4:0]                   block_exponent,

  // bank reads
  output logic [3:0]                   read_enable,
  output logic [3:0][7:0]              read_address,
  output logic [LANES-1:0][1:0]        read_bank,

  // butterfly control
  output logic [BUTTERFLY_UNITS-1:0][8:0] twiddle_index,
  output logic [1:0]                   stage_shift,

  // bank writes, select bit LANES is the load word and no bit writes zero
  output logic [3:0]                   write_enable,
  output logic [3:0][7:0]              write_address,
  output logic [3:0][LANES:0]          write_select,
  input  logic [1:0]                   write_headroom,

  // last-stage bins
  output logic [LANES-1:0]             peak_valid,
  output logic [LANES-1:0][9:0]        peak_bin
);

  localparam int COUNT_WIDTH = (BUTTERFLY_UNITS == 2) ? 8 : 9;
  localparam logic [COUNT_WIDTH-1:0] LAST_COUNT = '1;
  localparam int WRITE_DELAY = 7;

  // One issue reaches the bank read registers one clock after the issue
  // register, the butterfly operand registers five clocks after it and the bank
  // write registers nine clocks after it. Nine clocks of drain from the last
  // issue put the next stage's shift decision after that issue's headroom.
  // A load word reaches the bank write registers two clocks after its input
  // register, so one clock of start wait does the same for a transform_start
  // that comes with the last load word.
  localparam logic [3:0] DRAIN_CYCLES = 4'd9;
  localparam logic [3:0] START_CYCLES = 4'd1;

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    START,
    ISSUE,
    DRAIN
  } state_t;

  state_t state;

  // address helpers
  function automatic logic [9:0] insert_zero(input logic [9:0] value, input logic [3:0] position);
    logic [9:0] low_mask;
    low_mask = (10'd1 << position) - 10'd1;
    return ((value & ~low_mask) << 1) | (value & low_mask);
  endfunction

  function automatic logic [1:0] bank_of(input logic [9:0] address);
    return {^(address & 10'b10_1010_1010), ^(address & 10'b01_0101_0101)};
  endfunction

  function automatic logic [9:0] bit_reverse(input logic [9:0] address);
    logic [9:0] reversed;
    for (int i = 0; i < 10; i++) begin
      reversed[i] = address[9 - i];
    end
    return reversed;
  endfunction

  function automatic logic [LANES-1:0][9:0] lane_addresses(input logic [COUNT_WIDTH-1:0] count,
                                                           input logic [3:0] stage);
    logic [3:0] span_bit;
    logic [3:0] partner_bit;
    logic [3:0] low_bit;
    logic [3:0] high_bit;
    logic [9:0] base;
    logic [LANES-1:0][9:0] addresses;
    span_bit = 4'd9 - stage;
    partner_bit = {3'd0, stage[0]};
    if (BUTTERFLY_UNITS == 2) begin
      low_bit = (span_bit < partner_bit) ? span_bit : partner_bit;
      high_bit = (span_bit < partner_bit) ? partner_bit : span_bit;
      base = insert_zero(insert_zero(10'(count), low_bit), high_bit);
    end else begin
      base = insert_zero(10'(count), span_bit);
    end
    for (int unit = 0; unit < BUTTERFLY_UNITS; unit++) begin
      addresses[2 * unit] = base | (10'(unit) << partner_bit);
      addresses[2 * unit + 1] = addresses[2 * unit] | (10'd1 << span_bit);
    end
    return addresses;
  endfunction

  // command inputs
  logic load_start_reg;
  logic load_zoom_reg;
  logic transform_start_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_start_reg <= 1'b0;
      load_zoom_reg <= 1'b0;
      transform_start_reg <= 1'b0;
    end else begin
      load_start_reg <= load_start;
      load_zoom_reg <= load_zoom;
      transform_start_reg <= transform_start;
    end
  end

  // control state
  logic [3:0]             stage;
  logic [COUNT_WIDTH-1:0] count;
  logic [3:0]             wait_count;
  logic [1:0]             headroom;
  logic [1:0]             final_headroom;
  logic [1:0]             next_shift;
  logic                   stage_begin;
  logic [3:0]             zero_fill_active;

  assign final_headroom = headroom | write_headroom;
  assign next_shift = final_headroom[1] ? 2'd2 : (final_headroom[0] ? 2'd1 : 2'd0);
  assign stage_begin = ((state == START) && (zero_fill_active == 4'd0) && (wait_count == 4'd0))
                     || ((state == DRAIN) && (wait_count == 4'd0) && (stage != 4'd9));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      stage <= 4'd0;
      count <= '0;
      wait_count <= 4'd0;
      transform_done <= 1'b0;
    end else begin
      transform_done <= 1'b0;
      if (load_start_reg) begin
        state <= LOAD;
      end else if (state == IDLE || state == LOAD) begin
        if (transform_start_reg) begin
          state <= START;
          wait_count <= START_CYCLES;
          stage <= 4'd0;
        end
      end else if (state == START) begin
        if (zero_fill_active == 4'd0) begin
          if (wait_count == 4'd0) begin
            state <= ISSUE;
            count <= '0;
          end else begin
            wait_count <= wait_count - 4'd1;
          end
        end
      end else if (state == ISSUE) begin
        count <= count + 1'b1;
        if (count == LAST_COUNT) begin
          state <= DRAIN;
          wait_count <= DRAIN_CYCLES;
        end
      end else if (state == DRAIN) begin
        if (wait_count != 4'd0) begin
          wait_count <= wait_count - 4'd1;
        end else if (stage == 4'd9) begin
          state <= IDLE;
          transform_done <= 1'b1;
        end else begin
          state <= ISSUE;
          stage <= stage + 4'd1;
          count <= '0;
        end
      end
    end
  end

  // Busy rises on the edge that takes a start pulse, as the clock gate
  // may close once the start has been issued.
  assign busy = (state != IDLE) || load_start_reg || transform_start_reg;

  // headroom, shift and exponent
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      headroom <= 2'd0;
      stage_shift <= 2'd0;
      block_exponent <= 5'd0;
    end else if (load_start_reg) begin
      headroom <= 2'd0;
      block_exponent <= 5'd0;
    end else if (stage_begin) begin
      headroom <= 2'd0;
      stage_shift <= next_shift;
      block_exponent <= block_exponent + 5'(next_shift);
    end else begin
      headroom <= final_headroom;
    end
  end

  // issue pipe
  logic [WRITE_DELAY:0]                  issue_valid;
  logic [WRITE_DELAY:0][COUNT_WIDTH-1:0] issue_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid <= '0;
    end else begin
      issue_valid <= {issue_valid[WRITE_DELAY-1:0], state == ISSUE};
    end
  end

  always_ff @(posedge clk) begin
    issue_count <= {issue_count[WRITE_DELAY-1:0], count};
  end

  // bank reads
  logic [LANES-1:0][9:0] read_lanes;
  logic [3:0]            read_enable_next;
  logic [3:0][7:0]       read_address_next;
  logic [LANES-1:0][1:0] read_bank_next;

  always_comb begin
    read_lanes = lane_addresses(count, stage);
    read_enable_next = 4'd0;
    read_address_next = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      read_bank_next[lane] = bank_of(read_lanes[lane]);
      for (int bank = 0; bank < 4; bank++) begin
        if (read_bank_next[lane] == 2'(bank)) begin
          read_enable_next[bank] = (state == ISSUE);
          read_address_next[bank] = read_lanes[lane][9:2];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 4'd0;
    end else begin
      read_enable <= read_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= read_address_next;
    read_bank <= read_bank_next;
  end

  // butterfly twiddles, registered with the operands in the butterflies
  logic [LANES-1:0][9:0] twiddle_lanes;

  assign twiddle_lanes = lane_addresses(issue_count[3], stage);

  always_ff @(posedge clk) begin
    for (int unit = 0; unit < BUTTERFLY_UNITS; unit++) begin
      twiddle_index[unit] <= 9'(twiddle_lanes[2 * unit] << stage);
    end
  end

  // load input
  logic       load_valid_reg;
  logic [9:0] load_address_reg;
  logic [1:0] load_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid_reg <= 1'b0;
    end else begin
      load_valid_reg <= load_valid;
    end
  end

  always_ff @(posedge clk) begin
    load_address_reg <= load_address;
  end

  assign load_bank = bank_of(load_address_reg);

  // zero fill of bank words 32 to 255
  logic [3:0][7:0] zero_fill_address;
  logic [3:0]      zero_fill_write;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      zero_fill_write[bank] = zero_fill_active[bank] && !(load_valid_reg && load_bank == 2'(bank));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      zero_fill_active <= 4'd0;
      zero_fill_address <= '0;
    end else if (load_start_reg) begin
      zero_fill_active <= {4{load_zoom_reg}};
      zero_fill_address <= {4{8'd32}};
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (zero_fill_write[bank]) begin
          zero_fill_address[bank] <= zero_fill_address[bank] + 8'd1;
          if (zero_fill_address[bank] == 8'd255) begin
            zero_fill_active[bank] <= 1'b0;
          end
        end
      end
    end
  end

  // bank writes
  logic [LANES-1:0][9:0] write_lanes;
  logic [3:0]            write_enable_next;
  logic [3:0][7:0]       write_address_next;
  logic [3:0][LANES:0]   write_select_next;

  always_comb begin
    write_lanes = lane_addresses(issue_count[WRITE_DELAY], stage);
    write_enable_next = 4'd0;
    write_address_next = '0;
    write_select_next = '0;
    for (int bank = 0; bank < 4; bank++) begin
      if (issue_valid[WRITE_DELAY]) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (bank_of(write_lanes[lane]) == 2'(bank)) begin
            write_enable_next[bank] = 1'b1;
            write_address_next[bank] = write_lanes[lane][9:2];
            write_select_next[bank][lane] = 1'b1;
          end
        end
      end else if (load_valid_reg && load_bank == 2'(bank)) begin
        write_enable_next[bank] = 1'b1;
        write_address_next[bank] = load_address_reg[9:2];
        write_select_next[bank][LANES] = 1'b1;
      end else if (zero_fill_write[bank]) begin
        write_enable_next[bank] = 1'b1;
        write_address_next[bank] = zero_fill_address[bank];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_enable <= 4'd0;
    end else begin
      write_enable <= write_enable_next;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= write_address_next;
    write_select <= write_select_next;
  end

  // last-stage bins, aligned with the butterfly results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_valid <= '0;
    end else begin
      peak_valid <= {LANES{issue_valid[WRITE_DELAY] && stage == 4'd9}};
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      peak_bin[lane] <= bit_reverse(write_lanes[lane]);
    end
  end

endmodule
