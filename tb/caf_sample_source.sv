// Sample stream source for one port, with random valid gaps
`timescale 1ns/1ps
module caf_sample_source (
  input               clk,
  input               rst_n,
  output logic        valid,
  output logic [31:0] data,
  input               ready
);

  localparam realtime SKEW = 1.0;

  // Stream settings
  int unsigned gap_percent = 0;
  int unsigned start_delay = 0;
  bit enable = 1;

  // Words waiting to be offered, and the running count of accepted words
  logic [31:0] pending [$];
  int unsigned accepted = 0;
  realtime last_accept_time = 0.0;
  int unsigned hold_cycles = 0;

  initial begin
    valid = 0;
    data = 0;
  end

  task automatic append(input logic [31:0] word);
    pending.push_back(word);
  endtask

  // Drop every word not yet accepted
  task automatic flush();
    pending.delete();
    hold_cycles = start_delay;
    valid = 0;
  endtask

  always @(posedge clk) begin
    bit taken;
    taken = valid && ready;
    if (taken) begin
      if (pending.size() != 0)
        void'(pending.pop_front());
      accepted++;
      last_accept_time = $realtime;
    end

    // A word on offer stays until taken, so valid never depends on ready.
    #(SKEW);
    if (!(valid && !taken)) begin
      if (hold_cycles != 0) begin
        hold_cycles--;
        valid = 0;
      end else if (enable && pending.size() != 0 && $urandom_range(99) >= gap_percent) begin
        valid = 1;
        data = pending[0];
      end else begin
        valid = 0;
      end
    end
  end

endmodule
