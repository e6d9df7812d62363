// Product pass: resamples capture B, removes the Doppler rate, multiplies
// capture A by the conjugate and hands the words to the FFT engine.
// Output n reads its four B taps at edge 1+n after start, goes through the
// Farrow, rotation and product pipelines and leaves as load word n at edge
// 16+n. The zoom pass sends the products through the decimator instead and
// loads 128 means.
module caf_front_end (
  input  logic        clk,
  input  logic        rst_n,

  // pass control
  input  logic        start,
  input  logic        zoom,
  input  logic [43:0] delay,
  input  logic [31:0] delay_rate,
  input  logic [31:0] delay_accel,
  input  logic [31:0] doppler,
  input  logic [9:0]  coarse_peak,
  output logic        busy,
  output logic        done,

  // capture reads
  output logic        a_read,
  output logic [9:0]  a_address,
  input  logic [31:0] a0_read_data,
  input  logic [31:0] a1_read_data,
  output logic        b_read,
  output logic [8:0]  b_even_address0,
  output logic [8:0]  b_even_address1,
  output logic [8:0]  b_odd_address0,
  output logic [8:0]  b_odd_address1,
  input  logic [31:0] b_even_read_data0,
  input  logic [31:0] b_even_read_data1,
  input  logic [31:0] b_odd_read_data0,
  input  logic [31:0] b_odd_read_data1,

  // product words
  output logic        load_valid,
  output logic [9:0]  load_address,
  output logic [31:0] load_data
);

  // Stage numbers count edges after the read edge of an output.
  localparam int NCO_STAGE = 9;
  localparam int A_READ_STAGE = 10;
  localparam int PRODUCT_STAGE = 15;

  // pass state
  logic                     zoom_pass;
  logic                     stepping;
  logic [9:0]               read_count;
  logic [PRODUCT_STAGE:1]   stage_valid;
  logic [9:0]               word_count;
  logic                     word_valid;
  logic [31:0]              word_data;
  logic [9:0]               last_word;
  logic                     decimator_valid;
  logic [31:0]              decimator_sample;
  logic [31:0]              product;

  assign last_word = zoom_pass ? 10'd127 : 10'd1023;
  assign word_valid = zoom_pass ? decimator_valid : stage_valid[PRODUCT_STAGE];
  assign word_data = zoom_pass ? decimator_sample : product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      zoom_pass <= 1'b0;
      b_read <= 1'b0;
      stepping <= 1'b0;
      read_count <= '0;
      stage_valid <= '0;
      a_address <= '0;
      word_count <= '0;
      load_valid <= 1'b0;
      load_address <= '0;
      done <= 1'b0;
    end else begin
      if (start) begin
        busy <= 1'b1;
      end else if (done) begin
        busy <= 1'b0;
      end

      if (start) begin
        zoom_pass <= zoom;
      end

      // B reads
      if (start) begin
        b_read <= 1'b1;
        stepping <= 1'b0;
        read_count <= '0;
      end else if (b_read) begin
        b_read <= read_count != 10'd1023;
        stepping <= read_count != 10'd1023;
        read_count <= read_count + 10'd1;
      end

      stage_valid <= {stage_valid[PRODUCT_STAGE-1:1], b_read};

      // A reads
      if (start) begin
        a_address <= '0;
      end else if (a_read) begin
        a_address <= a_address + 10'd1;
      end

      // load words
      if (start) begin
        word_count <= '0;
      end else if (word_valid) begin
        word_count <= word_count + 10'd1;
      end
      load_valid <= word_valid;
      if (word_valid) begin
        load_address <= word_count;
      end
      done <= word_valid && (word_count == last_word);
    end
  end

  assign a_read = stage_valid[A_READ_STAGE];

  // delay accumulator
  logic [15:0] accumulator_mu;
  logic [3:0]  accumulator_in_range;
  logic        accumulator_odd;

  caf_delay_accumulator u_delay_accumulator (
    .clk           (clk),
    .load          (start),
    .step          (stepping),
    .delay         (delay),
    .delay_rate    (delay_rate),
    .delay_accel   (delay_accel),
    .even_address0 (b_even_address0),
    .even_address1 (b_even_address1),
    .odd_address0  (b_odd_address0),
    .odd_address1  (b_odd_address1),
    .mu            (accumulator_mu),
    .tap_in_range  (accumulator_in_range),
    .tap_odd       (accumulator_odd)
  );

  // B spine registers
  logic [31:0] even_word0;
  logic [31:0] even_word1;
  logic [31:0] odd_word0;
  logic [31:0] odd_word1;
  logic [15:0] tap_mu;
  logic [3:0]  tap_in_range;
  logic        tap_odd;

  always_ff @(posedge clk) begin
    even_word0 <= b_even_read_data0;
    even_word1 <= b_even_read_data1;
    odd_word0 <= b_odd_read_data0;
    odd_word1 <= b_odd_read_data1;
    tap_mu <= accumulator_mu;
    tap_in_range <= accumulator_in_range;
    tap_odd <= accumulator_odd;
  end

  // tap order and range
  // For even k the taps k-1 to k+2 alternate odd, even, odd, even words, and
  // for odd k the other way round.
  logic [31:0] tap [4];

  assign tap[0] = tap_in_range[0] ? (tap_odd ? even_word0 : odd_word0) : '0;
  assign tap[1] = tap_in_range[1] ? (tap_odd ? odd_word0 : even_word0) : '0;
  assign tap[2] = tap_in_range[2] ? (tap_odd ? even_word1 : odd_word1) : '0;
  assign tap[3] = tap_in_range[3] ? (tap_odd ? odd_word1 : even_word1) : '0;

  // resampling
  logic [31:0] resampled;

  caf_farrow u_farrow (
    .clk        (clk),
    .tap_minus1 (tap[0]),
    .tap_0      (tap[1]),
    .tap_1      (tap[2]),
    .tap_2      (tap[3]),
    .mu         (tap_mu),
    .sample     (resampled)
  );

  // oscillator and rotation
  logic [15:0] cosine;
  logic [15:0] sine;
  logic [31:0] rotated;

  caf_nco u_nco (
    .clk         (clk),
    .load        (start),
    .zoom        (zoom),
    .coarse_peak (coarse_peak),
    .doppler     (doppler),
    .step        (stage_valid[NCO_STAGE]),
    .cosine      (cosine),
    .sine        (sine)
  );

  caf_complex_multiplier #(
    .CONJUGATE (1'b0),
    .SHIFT     (15)
  ) u_rotation (
    .clk         (clk),
    .operand     (resampled),
    .coefficient ({cosine, sine}),
    .result      (rotated)
  );

  // A spine register
  logic        a_high_read;
  logic        a_high_captured;
  logic [31:0] a_sample;

  always_ff @(posedge clk) begin
    a_high_read <= a_address[9];
    a_high_captured <= a_high_read;
    a_sample <= a_high_captured ? a1_read_data : a0_read_data;
  end

  // product with the conjugate
  caf_complex_multiplier #(
    .CONJUGATE (1'b1),
    .SHIFT     (16)
  ) u_product (
    .clk         (clk),
    .operand     (a_sample),
    .coefficient (rotated),
    .result      (product)
  );

  // zoom decimation
  caf_decimator u_decimator (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (start),
    .product_valid (stage_valid[PRODUCT_STAGE] && zoom_pass),
    .product       (product),
    .sample_valid  (decimator_valid),
    .sample        (decimator_sample)
  );

  // load data
  always_ff @(posedge clk) begin
    if (word_valid) begin
      load_data <= word_data;
    end
  end

endmodule
