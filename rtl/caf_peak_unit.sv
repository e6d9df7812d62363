// Four largest bins of the last transform stage.
//
// Every lane squares its bins over two clocks, from byte products of the
// absolute parts, and keeps its own sorted top-four list, so each list takes at
// most one candidate per clock. After the pass the lists are merged in pairs,
// four insertions per level, into the list of lane 0. Bins rank by magnitude,
// larger first, then by bin index, lower first.
module caf_peak_unit #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,

  // last-stage bins
  input  logic [LANES-1:0]    peak_valid,
  input  logic [LANES*10-1:0] peak_bin,
  input  logic [LANES*32-1:0] peak_data,

  // ranked list
  input  logic                merge,
  output logic                busy,
  output logic                done,
  output logic [4*10-1:0]     top_bin,
  output logic [4*32-1:0]     top_magnitude
);

  localparam int LEVELS = $clog2(LANES);
  localparam int MERGE_CYCLES = 4 * LEVELS;
  localparam int MERGE_WIDTH = $clog2(MERGE_CYCLES);

  // input registers
  logic                         clear_reg;
  logic                         merge_reg;
  logic [LANES-1:0]             input_valid;
  logic [LANES-1:0][9:0]        input_bin;
  logic [LANES-1:0][31:0]       input_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_reg <= 1'b0;
      merge_reg <= 1'b0;
      input_valid <= '0;
    end else begin
      clear_reg <= clear;
      merge_reg <= merge;
      input_valid <= peak_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_bin <= peak_bin;
    input_data <= peak_data;
  end

  // squares of the absolute parts, by bytes
  logic [LANES-1:0]               product_valid;
  logic                           product_merge;
  logic [LANES-1:0][9:0]          product_bin;
  logic [LANES-1:0][1:0][15:0]    square_high;
  logic [LANES-1:0][1:0][15:0]    square_cross;
  logic [LANES-1:0][1:0][15:0]    square_low;
  logic [LANES-1:0][1:0][15:0]    part_magnitude;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        part_magnitude[lane][part] = input_data[lane][16 * part + 15]
                                   ? 16'(-input_data[lane][16 * part +: 16])
                                   : input_data[lane][16 * part +: 16];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= '0;
      product_merge <= 1'b0;
    end else begin
      product_valid <= input_valid;
      product_merge <= merge_reg;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        square_high[lane][part] <= part_magnitude[lane][part][15:8] * part_magnitude[lane][part][15:8];
        square_cross[lane][part] <= part_magnitude[lane][part][15:8] * part_magnitude[lane][part][7:0];
        square_low[lane][part] <= part_magnitude[lane][part][7:0] * part_magnitude[lane][part][7:0];
      end
    end
    product_bin <= input_bin;
  end

  // magnitudes
  logic [LANES-1:0]        candidate_valid;
  logic                    candidate_merge;
  logic [LANES-1:0][9:0]   candidate_bin;
  logic [LANES-1:0][31:0]  candidate_magnitude;
  logic [LANES-1:0][31:0]  magnitude_sum;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      magnitude_sum[lane] = ({square_high[lane][1], 16'd0} + {7'd0, square_cross[lane][1], 9'd0} + {16'd0, square_low[lane][1]})
                          + ({square_high[lane][0], 16'd0} + {7'd0, square_cross[lane][0], 9'd0} + {16'd0, square_low[lane][0]});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate_merge <= 1'b0;
    end else begin
      candidate_valid <= product_valid;
      candidate_merge <= product_merge;
    end
  end

  always_ff @(posedge clk) begin
    candidate_magnitude <= magnitude_sum;
    candidate_bin <= product_bin;
  end

  // merge sequence
  logic                   merging;
  logic [MERGE_WIDTH-1:0] merge_count;
  logic [MERGE_WIDTH-1:0] merge_level;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merging <= 1'b0;
      merge_count <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (clear) begin
        busy <= 1'b1;
      end
      if (clear_reg) begin
        merging <= 1'b0;
      end else if (candidate_merge) begin
        merging <= 1'b1;
        merge_count <= '0;
      end else if (merging) begin
        merge_count <= merge_count + 1'b1;
        if (merge_count == MERGE_WIDTH'(MERGE_CYCLES - 1)) begin
          merging <= 1'b0;
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  assign merge_level = merge_count >> 2;

  // top-four lists
  logic [LANES-1:0][3:0]        entry_valid;
  logic [LANES-1:0][3:0][9:0]   entry_bin;
  logic [LANES-1:0][3:0][31:0]  entry_magnitude;

  function automatic logic ranks_before(input logic [31:0] magnitude_a, input logic [9:0] bin_a,
                                        input logic [31:0] magnitude_b, input logic [9:0] bin_b);
    return (magnitude_a > magnitude_b) || ((magnitude_a == magnitude_b) && (bin_a < bin_b));
  endfunction

  logic [LANES-1:0]            insert_valid;
  logic [LANES-1:0][9:0]       insert_bin;
  logic [LANES-1:0][31:0]      insert_magnitude;
  logic [LANES-1:0][3:0]       insert_before;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      insert_valid[lane] = candidate_valid[lane];
      insert_bin[lane] = candidate_bin[lane];
      insert_magnitude[lane] = candidate_magnitude[lane];
      if (merging) begin
        insert_valid[lane] = 1'b0;
        for (int level = 0; level < LEVELS; level++) begin
          if (merge_level == MERGE_WIDTH'(level) && (lane % (2 << level)) == 0) begin
            insert_valid[lane] = entry_valid[(lane + (1 << level)) % LANES][merge_count[1:0]];
            insert_bin[lane] = entry_bin[(lane + (1 << level)) % LANES][merge_count[1:0]];
            insert_magnitude[lane] = entry_magnitude[(lane + (1 << level)) % LANES][merge_count[1:0]];
          end
        end
      end
      for (int rank = 0; rank < 4; rank++) begin
        insert_before[lane][rank] = insert_valid[lane]
          && (!entry_valid[lane][rank]
              || ranks_before(insert_magnitude[lane], insert_bin[lane],
                              entry_magnitude[lane][rank], entry_bin[lane][rank]));
      end
    end
  end

  logic [LANES-1:0][3:0]       next_valid;
  logic [LANES-1:0][3:0][9:0]  next_bin;
  logic [LANES-1:0][3:0][31:0] next_magnitude;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      next_valid[lane][0] = insert_before[lane][0] | entry_valid[lane][0];
      next_bin[lane][0] = insert_before[lane][0] ? insert_bin[lane] : entry_bin[lane][0];
      next_magnitude[lane][0] = insert_before[lane][0] ? insert_magnitude[lane] : entry_magnitude[lane][0];
      for (int rank = 1; rank < 4; rank++) begin
        next_valid[lane][rank] = entry_valid[lane][rank];
        next_bin[lane][rank] = entry_bin[lane][rank];
        next_magnitude[lane][rank] = entry_magnitude[lane][rank];
        if (insert_before[lane][rank - 1]) begin
          next_valid[lane][rank] = entry_valid[lane][rank - 1];
          next_bin[lane][rank] = entry_bin[lane][rank - 1];
          next_magnitude[lane][rank] = entry_magnitude[lane][rank - 1];
        end else if (insert_before[lane][rank]) begin
          next_valid[lane][rank] = 1'b1;
          next_bin[lane][rank] = insert_bin[lane];
          next_magnitude[lane][rank] = insert_magnitude[lane];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_valid <= '0;
    end else if (clear_reg) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    entry_bin <= next_bin;
    entry_magnitude <= next_magnitude;
  end

  // ranked list, rank 0 in the low slice
  always_comb begin
    for (int rank = 0; rank < 4; rank++) begin
      top_bin[10 * rank +: 10] = entry_bin[0][rank];
      top_magnitude[32 * rank +: 32] = entry_magnitude[0][rank];
    end
  end

endmodule
