// Sample ports, A/B pairing and the crossing FIFO from clk_sample to clk_core.
// Each port has a one-word holding register, and a pair is written into an
// 8-word Gray-pointer FIFO once both hold a word. A capture window of 1,024
// pairs opens on the first clk_sample edge after the core's arm request
// arrives. Each domain learns of the other's reset only as a synchronized
// level: a core reset closes the window and empties the write side, and a
// sample reset blocks reads on the core side until the write pointer is clean.
module caf_sample_fifo (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        sample_a_valid,
  output logic        sample_a_ready,
  input  logic [31:0] sample_a_data,
  input  logic        sample_b_valid,
  output logic        sample_b_ready,
  input  logic [31:0] sample_b_data,

  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        capture_arm,
  output logic        sample_reset_active,
  output logic        pair_valid,
  input  logic        pair_ready,
  output logic [63:0] pair_data
);

  localparam logic [10:0] CAPTURE_PAIRS = 11'd1024;

  // Crossing flops
  logic       arm_request;
  logic       arm_acknowledge;
  logic       core_alive;
  logic       sample_alive;
  logic [3:0] read_gray;
  logic [3:0] write_gray;
  logic [63:0] storage [8];

  // ---------------------------------------------------------------
  // clk_sample side
  // ---------------------------------------------------------------

  logic       arm_request_sample;
  logic       core_alive_sample;
  logic [3:0] read_gray_sample;

  caf_synchronizer u_arm_request_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (arm_request),
    .q     (arm_request_sample)
  );

  caf_synchronizer u_core_alive_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (core_alive),
    .q     (core_alive_sample)
  );

  caf_synchronizer #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clk   (clk_sample),
    .rst_n (rst_sample_n),
    .d     (read_gray),
    .q     (read_gray_sample)
  );

  logic        core_in_reset;
  logic        capture_open;
  logic [10:0] pair_count;
  logic        a_full;
  logic        b_full;
  logic [31:0] a_hold;
  logic [31:0] b_hold;
  logic [3:0]  write_binary;

  assign core_in_reset = !core_alive_sample;

  // Transfers this cycle
  logic a_accept;
  logic b_accept;
  logic fifo_full;
  logic push;
  logic open_request;

  assign a_accept = sample_a_valid & sample_a_ready;
  assign b_accept = sample_b_valid & sample_b_ready;
  assign fifo_full = write_gray == {~read_gray_sample[3:2], read_gray_sample[1:0]};
  assign push = a_full & b_full & (!fifo_full | core_in_reset);
  assign open_request = arm_request_sample & !arm_acknowledge & !core_in_reset;

  // A core reset clears the read pointer at the moment it raises the level,
  // so in the cycle the level arrives the full flag is not to be trusted. The
  // pair still moves, into a FIFO that the level empties, so that a word
  // accepted on the strength of the last ready never lands on a full register.

  // Next state
  logic [3:0]  write_binary_next;
  logic [3:0]  write_gray_next;
  logic [10:0] pair_count_next;
  logic        capture_open_next;
  logic        a_full_next;
  logic        b_full_next;
  logic        fifo_full_after;
  logic        pair_can_move;
  logic        a_ready_next;
  logic        b_ready_next;

  always_comb begin
    write_binary_next = write_binary + {3'd0, push};
    if (core_in_reset) begin
      write_binary_next = '0;
    end
    write_gray_next = write_binary_next ^ (write_binary_next >> 1);

    pair_count_next = pair_count + {10'd0, push};
    if (open_request) begin
      pair_count_next = '0;
    end

    capture_open_next = capture_open;
    if (core_in_reset) begin
      capture_open_next = 1'b0;
    end else if (open_request) begin
      capture_open_next = 1'b1;
    end else if (pair_count_next == CAPTURE_PAIRS) begin
      capture_open_next = 1'b0;
    end

    a_full_next = (a_accept | (a_full & !push)) & !core_in_reset;
    b_full_next = (b_accept | (b_full & !push)) & !core_in_reset;
  end

  // The read pointer seen here only moves on, so a full flag taken from the
  // present copy is never too optimistic for the next cycle.
  assign fifo_full_after = write_gray_next == {~read_gray_sample[3:2], read_gray_sample[1:0]};
  assign pair_can_move = a_full_next & b_full_next & !fifo_full_after;

  // Ready for the next cycle: the register is empty or its pair moves on,
  // and the port has not yet taken all 1,024 words of the window.
  assign a_ready_next = capture_open_next
                      & ((pair_count_next + {10'd0, a_full_next}) < CAPTURE_PAIRS)
                      & (!a_full_next | pair_can_move);
  assign b_ready_next = capture_open_next
                      & ((pair_count_next + {10'd0, b_full_next}) < CAPTURE_PAIRS)
                      & (!b_full_next | pair_can_move);

  // Control flops
  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      sample_alive <= 1'b0;
      arm_acknowledge <= 1'b0;
      capture_open <= 1'b0;
      pair_count <= '0;
      a_full <= 1'b0;
      b_full <= 1'b0;
      sample_a_ready <= 1'b0;
      sample_b_ready <= 1'b0;
      write_binary <= '0;
      write_gray <= '0;
    end else begin
      sample_alive <= 1'b1;
      if (open_request) begin
        arm_acknowledge <= 1'b1;
      end else if (!arm_request_sample) begin
        arm_acknowledge <= 1'b0;
      end
      capture_open <= capture_open_next;
      pair_count <= pair_count_next;
      a_full <= a_full_next;
      b_full <= b_full_next;
      sample_a_ready <= a_ready_next;
      sample_b_ready <= b_ready_next;
      write_binary <= write_binary_next;
      write_gray <= write_gray_next;
    end
  end

  // Holding registers and FIFO words
  always_ff @(posedge clk_sample) begin
    if (a_accept) begin
      a_hold <= sample_a_data;
    end
    if (b_accept) begin
      b_hold <= sample_b_data;
    end
    if (push) begin
      storage[write_binary[2:0]] <= {a_hold, b_hold};
    end
  end

  // ---------------------------------------------------------------
  // clk_core side
  // ---------------------------------------------------------------

  logic       sample_alive_core;
  logic       arm_acknowledge_core;
  logic [3:0] write_gray_core;

  caf_synchronizer u_sample_alive_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (sample_alive),
    .q     (sample_alive_core)
  );

  caf_synchronizer u_arm_acknowledge_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (arm_acknowledge),
    .q     (arm_acknowledge_core)
  );

  // Two stages more than the reset level: a pointer cleared by rst_sample_n
  // arrives at least one cycle after the level has blocked reads.
  caf_synchronizer #(
    .WIDTH  (4),
    .STAGES (4)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  assign sample_reset_active = !sample_alive_core;

  // Read side
  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic       fifo_empty;
  logic       load;

  assign fifo_empty = read_gray == write_gray_core;
  assign load = !fifo_empty & (!pair_valid | pair_ready);

  always_comb begin
    read_binary_next = read_binary + {3'd0, load};
    if (sample_reset_active) begin
      read_binary_next = '0;
    end
  end

  // Arm handshake
  logic arm_pending;
  logic raise_request;

  assign raise_request = arm_pending & !arm_request & !arm_acknowledge_core;

  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_alive <= 1'b0;
      read_binary <= '0;
      read_gray <= '0;
      pair_valid <= 1'b0;
      arm_pending <= 1'b0;
      arm_request <= 1'b0;
    end else begin
      core_alive <= 1'b1;
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
      pair_valid <= (load | (pair_valid & !pair_ready)) & !sample_reset_active;

      // A sample reset cancels the arm, and the capture writer aborts on the same level
      if (sample_reset_active) begin
        arm_pending <= 1'b0;
      end else if (capture_arm) begin
        arm_pending <= 1'b1;
      end else if (raise_request) begin
        arm_pending <= 1'b0;
      end

      if (sample_reset_active) begin
        arm_request <= 1'b0;
      end else if (raise_request) begin
        arm_request <= 1'b1;
      end else if (arm_acknowledge_core) begin
        arm_request <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (load) begin
      pair_data <= storage[read_binary[2:0]];
    end
  end

endmodule
