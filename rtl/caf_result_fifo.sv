// Result words to the result port, eight deep.
// The FIFO shifts towards entry 0, which drives the port, so result_valid and
// result_data come straight from flops. A word taken on this edge shifts out
// in the same edge, and a push lands in the first slot left free by it.
module caf_result_fifo (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        push,
  input  logic [63:0] push_data,
  output logic        full,
  output logic        not_empty,

  output logic        result_valid,
  input  logic        result_ready,
  output logic [63:0] result_data
);

  localparam int DEPTH = 8;

  logic [DEPTH-1:0] occupied;
  logic [63:0]      entry [DEPTH];

  assign result_valid = occupied[0];
  assign result_data = entry[0];
  assign full = occupied[DEPTH-1];
  assign not_empty = occupied[0];

  logic             pop;
  logic             accept;
  logic [DEPTH-1:0] shifted;
  logic [DEPTH-1:0] slot;

  assign pop = occupied[0] & result_ready;
  assign accept = push & !occupied[DEPTH-1];
  assign shifted = pop ? (occupied >> 1) : occupied;

  // Occupied entries always fill from 0 up, so the slot is the lowest free one
  always_comb begin
    slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      if (i == 0) begin
        slot[i] = accept & !shifted[0];
      end else begin
        slot[i] = accept & !shifted[i] & shifted[i-1];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupied <= '0;
    end else begin
      occupied <= shifted | slot;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH - 1; i++) begin
      if (slot[i]) begin
        entry[i] <= push_data;
      end else if (pop) begin
        entry[i] <= entry[i+1];
      end
    end
    if (slot[DEPTH-1]) begin
      entry[DEPTH-1] <= push_data;
    end
  end

endmodule
