// Fills the four capture memories from the sample FIFO.
// An arm pulse clears the capture status, asks the sample FIFO to open a
// window and then writes pair n to port 0 of the A and B macros: A[n] to
// u_capture_a0 below 512 and u_capture_a1 above, at word n mod 512, and B[n]
// to the even or odd macro at word n/2. The capture is complete once the write
// of pair 1,023 reaches its macro, and aborted if a sample reset is seen first.
// An arm that arrives while the sample domain is still in reset waits for the
// reset to end before it opens the window.
module caf_capture_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        arm,
  output logic        capture_arm,
  input  logic        sample_reset_active,
  input  logic        pair_valid,
  output logic        pair_ready,
  input  logic [63:0] pair_data,

  output logic        a0_write,
  output logic        a1_write,
  output logic [8:0]  a_address,
  output logic [31:0] a_write_data,
  output logic        b_even_write,
  output logic        b_odd_write,
  output logic [8:0]  b_address,
  output logic [31:0] b_write_data,

  output logic        capture_filling,
  output logic        capture_complete,
  output logic        capture_done,
  output logic        capture_aborted,
  output logic        busy
);

  localparam logic [10:0] CAPTURE_PAIRS = 11'd1024;

  logic [10:0] pair_count;
  logic        arm_waiting;
  logic        start;
  logic        last_write;
  logic        abort;
  logic        pop;
  logic        write_pair;

  assign start = (arm | arm_waiting) & !sample_reset_active;
  assign pair_ready = capture_filling & (pair_count != CAPTURE_PAIRS);
  assign abort = capture_filling & sample_reset_active;
  assign pop = pair_valid & pair_ready;
  assign write_pair = pop & !abort;

  // Status and write strobes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_arm <= 1'b0;
      arm_waiting <= 1'b0;
      capture_filling <= 1'b0;
      capture_complete <= 1'b0;
      capture_done <= 1'b0;
      capture_aborted <= 1'b0;
      pair_count <= '0;
      last_write <= 1'b0;
      a0_write <= 1'b0;
      a1_write <= 1'b0;
      b_even_write <= 1'b0;
      b_odd_write <= 1'b0;
    end else begin
      capture_arm <= start;
      capture_done <= 1'b0;
      capture_aborted <= 1'b0;

      if (arm) begin
        capture_complete <= 1'b0;
      end

      if (start) begin
        arm_waiting <= 1'b0;
      end else if (arm) begin
        arm_waiting <= 1'b1;
      end

      if (start) begin
        capture_filling <= 1'b1;
        pair_count <= '0;
      end else if (abort) begin
        capture_filling <= 1'b0;
        capture_aborted <= 1'b1;
      end else if (last_write) begin
        capture_filling <= 1'b0;
        capture_complete <= 1'b1;
        capture_done <= 1'b1;
      end else if (write_pair) begin
        pair_count <= pair_count + 11'd1;
      end

      last_write <= write_pair & (pair_count == CAPTURE_PAIRS - 11'd1);
      a0_write <= write_pair & !pair_count[9];
      a1_write <= write_pair & pair_count[9];
      b_even_write <= write_pair & !pair_count[0];
      b_odd_write <= write_pair & pair_count[0];
    end
  end

  // Write address and data
  always_ff @(posedge clk) begin
    if (write_pair) begin
      a_address <= pair_count[8:0];
      b_address <= pair_count[9:1];
      a_write_data <= pair_data[63:32];
      b_write_data <= pair_data[31:0];
    end
  end

  // Busy until the last pulse has cleared, so no edge is needed once it drops
  assign busy = capture_filling
              | arm_waiting
              | capture_arm
              | capture_done
              | capture_aborted
              | a0_write
              | a1_write
              | b_even_write
              | b_odd_write;

endmodule
