// Radix-2 decimation-in-frequency butterfly with block-floating-point shift.
//
// The operands are scaled by the stage shift with rounding, then X = a' + b'
// goes straight back and D = a' - b' is turned by the twiddle COS(t) - j SIN(t).
// Each 16 x 16 product is split at bit 8 of the twiddle, so the partial products
// take one clock and their sum the next. Control and operands are registered on
// the same edge, and X and Y leave three clocks later.
module caf_butterfly (
  input  logic        clk,

  // stage control, registered with the operands
  input  logic [8:0]  twiddle_index,
  input  logic [1:0]  shift,

  // operands x[a] and x[a + h]
  input  logic [31:0] a_data,
  input  logic [31:0] b_data,

  // results X and Y
  output logic [31:0] x_data,
  output logic [31:0] y_data
);

  logic        [31:0] a_word;
  logic        [31:0] b_word;
  logic        [1:0]  shift_amount;
  logic signed [15:0] cosine;
  logic signed [15:0] sine;

  // twiddle lookup, two clocks
  caf_sine_table u_twiddle (
    .clk    (clk),
    .index  ({1'b0, twiddle_index}),
    .sine   (sine),
    .cosine (cosine)
  );

  // operand registers
  always_ff @(posedge clk) begin
    a_word <= a_data;
    b_word <= b_data;
    shift_amount <= shift;
  end

  // scale, sum and difference
  function automatic logic signed [15:0] round_shift(input logic [15:0] value, input logic [1:0] amount);
    logic signed [16:0] rounded;
    rounded = $signed({value[15], value});
    if (amount == 2'd2) begin
      rounded = rounded + 17'sd2;
    end else if (amount == 2'd1) begin
      rounded = rounded + 17'sd1;
    end
    return 16'(rounded >>> amount);
  endfunction

  logic signed [15:0] a_real;
  logic signed [15:0] a_imag;
  logic signed [15:0] b_real;
  logic signed [15:0] b_imag;
  logic signed [15:0] sum_real;
  logic signed [15:0] sum_imag;
  logic signed [15:0] difference_real;
  logic signed [15:0] difference_imag;

  assign a_real = round_shift(a_word[31:16], shift_amount);
  assign a_imag = round_shift(a_word[15:0], shift_amount);
  assign b_real = round_shift(b_word[31:16], shift_amount);
  assign b_imag = round_shift(b_word[15:0], shift_amount);
  assign sum_real = a_real + b_real;
  assign sum_imag = a_imag + b_imag;
  assign difference_real = a_real - b_real;
  assign difference_imag = a_imag - b_imag;

  logic        [31:0] x_word;
  logic signed [15:0] d_real;
  logic signed [15:0] d_imag;

  always_ff @(posedge clk) begin
    x_word <= {sum_real, sum_imag};
    d_real <= difference_real;
    d_imag <= difference_imag;
  end

  // partial products against the twiddle's high and low bytes
  logic signed [8:0]  cosine_low;
  logic signed [7:0]  cosine_high;
  logic signed [8:0]  sine_low;
  logic signed [7:0]  sine_high;

  assign cosine_low = $signed({1'b0, cosine[7:0]});
  assign cosine_high = cosine[15:8];
  assign sine_low = $signed({1'b0, sine[7:0]});
  assign sine_high = sine[15:8];

  logic signed [24:0] real_cosine_low;
  logic signed [23:0] real_cosine_high;
  logic signed [24:0] imag_sine_low;
  logic signed [23:0] imag_sine_high;
  logic signed [24:0] imag_cosine_low;
  logic signed [23:0] imag_cosine_high;
  logic signed [24:0] real_sine_low;
  logic signed [23:0] real_sine_high;
  logic        [31:0] x_delayed;

  always_ff @(posedge clk) begin
    real_cosine_low <= d_real * cosine_low;
    real_cosine_high <= d_real * cosine_high;
    imag_sine_low <= d_imag * sine_low;
    imag_sine_high <= d_imag * sine_high;
    imag_cosine_low <= d_imag * cosine_low;
    imag_cosine_high <= d_imag * cosine_high;
    real_sine_low <= d_real * sine_low;
    real_sine_high <= d_real * sine_high;
    x_delayed <= x_word;
  end

  // Y = D (COS - j SIN), rounded at bit 15
  localparam logic signed [33:0] ROUNDING = 34'sd16384;

  logic signed [33:0] y_real_sum;
  logic signed [33:0] y_imag_sum;

  assign y_real_sum = (34'(real_cosine_high) <<< 8) + 34'(real_cosine_low)
                    + (34'(imag_sine_high) <<< 8) + 34'(imag_sine_low) + ROUNDING;
  assign y_imag_sum = (34'(imag_cosine_high) <<< 8) + 34'(imag_cosine_low)
                    - (34'(real_sine_high) <<< 8) - 34'(real_sine_low) + ROUNDING;

  always_ff @(posedge clk) begin
    x_data <= x_delayed;
    y_data <= {16'(y_real_sum >>> 15), 16'(y_imag_sum >>> 15)};
  end

endmodule
