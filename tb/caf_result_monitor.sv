// Result port consumer: ready control, protocol checks and record decoding
`timescale 1ns/1ps
module caf_result_monitor (
  input               clk,
  input               rst_n,
  input               valid,
  input        [63:0] data,
  output logic        ready
);

  localparam realtime SKEW = 1.0;

  // Ready modes
  localparam int ALWAYS = 0;
  localparam int RANDOM = 1;
  localparam int HOLD = 2;
  localparam int MANUAL = 3;

  int mode = ALWAYS;
  int unsigned ready_percent = 50;

  // Decoded records, five words each, with the core cycle of the header
  logic [63:0] current [$];
  logic [319:0] records [$];
  longint unsigned header_cycles [$];
  longint unsigned cycle = 0;

  int unsigned words_taken = 0;
  int unsigned records_seen = 0;
  int unsigned partial_dropped = 0;
  int unsigned protocol_errors = 0;

  logic        last_valid = 0;
  logic        last_ready = 0;
  logic [63:0] last_data = 0;
  bit          reset_seen = 0;

  initial
    ready = 1;

  always @(negedge rst_n)
    reset_seen = 1;

  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      if (current.size() != 0)
        partial_dropped++;
      current.delete();
      last_valid = 0;
    end else begin
      // A word on offer holds until taken, unless a core reset came between.
      if (last_valid && !last_ready && !reset_seen) begin
        if (!valid || data !== last_data) begin
          $display("ERROR: result port at %0t: word %016h withdrawn or changed to %016h (valid %0d) before it was taken",
                 $time, last_data, data, valid);
          protocol_errors++;
        end
      end

      if (valid && ready) begin
        words_taken++;
        if (data[63]) begin
          if (current.size() != 0) begin
            $display("ERROR: result port at %0t: header %016h after only %0d words of a record",
                   $time, data, current.size());
            protocol_errors++;
            current.delete();
          end
          header_cycles.push_back(cycle);
        end else if (current.size() == 0) begin
          $display("ERROR: result port at %0t: word %016h where a header was expected", $time, data);
          protocol_errors++;
        end
        if (data[63] || current.size() != 0)
          current.push_back(data);
        if (current.size() == 5) begin
          records.push_back({current[4], current[3], current[2], current[1], current[0]});
          records_seen++;
          current.delete();
        end
      end
      last_valid = valid;
      last_ready = ready;
      last_data = data;
    end
    reset_seen = 0;

    #(SKEW);
    case (mode)
      ALWAYS: ready = 1;
      RANDOM: ready = ($urandom_range(99) < ready_percent);
      HOLD: ready = 0;
      default: ;
    endcase
  end

  // Take exactly count words, one at a time, with random gaps
  task automatic take_words(input int unsigned count);
    int unsigned target;
    int unsigned waited;
    mode = MANUAL;
    target = words_taken + count;
    waited = 0;
    while (words_taken < target) begin
      @(posedge clk);
      #(SKEW);
      if (ready) begin
        ready = 0;
      end else if (valid && $urandom_range(2) == 0) begin
        ready = 1;
      end
      waited++;
      if (waited > 100000) begin
        $display("ERROR: result port: %0d of %0d words taken before time-out", count - (target - words_taken), count);
        break;
      end
    end
    ready = 0;
  endtask

endmodule
