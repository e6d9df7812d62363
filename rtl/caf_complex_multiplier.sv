// Complex product of two sample words, rounded, shifted and saturated.
// The first stage multiplies each part of the operand by the two bytes of
// each part of the coefficient, and the second stage adds the eight half
// products with the rounding constant and saturates. With CONJUGATE set the
// coefficient enters conjugated.
module caf_complex_multiplier #(
  parameter bit CONJUGATE = 1'b0,
  parameter int SHIFT = 15
) (
  input  logic        clk,
  input  logic [31:0] operand,
  input  logic [31:0] coefficient,
  output logic [31:0] result
);

  logic signed [15:0] operand_i;
  logic signed [15:0] operand_q;
  logic signed [15:0] coefficient_i;
  logic signed [15:0] coefficient_q;

  assign operand_i = operand[31:16];
  assign operand_q = operand[15:0];
  assign coefficient_i = coefficient[31:16];
  assign coefficient_q = coefficient[15:0];

  // half products, high byte signed and low byte unsigned
  logic signed [23:0] ii_high;
  logic signed [23:0] ii_low;
  logic signed [23:0] qq_high;
  logic signed [23:0] qq_low;
  logic signed [23:0] iq_high;
  logic signed [23:0] iq_low;
  logic signed [23:0] qi_high;
  logic signed [23:0] qi_low;

  always_ff @(posedge clk) begin
    ii_high <= operand_i * $signed(coefficient_i[15:8]);
    ii_low <= operand_i * $signed({1'b0, coefficient_i[7:0]});
    qq_high <= operand_q * $signed(coefficient_q[15:8]);
    qq_low <= operand_q * $signed({1'b0, coefficient_q[7:0]});
    iq_high <= operand_i * $signed(coefficient_q[15:8]);
    iq_low <= operand_i * $signed({1'b0, coefficient_q[7:0]});
    qi_high <= operand_q * $signed(coefficient_i[15:8]);
    qi_low <= operand_q * $signed({1'b0, coefficient_i[7:0]});
  end

  // sums
  // Plain: I = oI cI - oQ cQ, Q = oI cQ + oQ cI.
  // Conjugate: I = oI cI + oQ cQ, Q = oQ cI - oI cQ.
  localparam logic signed [33:0] ROUND = 34'sd1 <<< (SHIFT - 1);

  logic signed [33:0] ii;
  logic signed [33:0] qq;
  logic signed [33:0] iq;
  logic signed [33:0] qi;
  logic signed [33:0] sum_i;
  logic signed [33:0] sum_q;
  logic signed [33:0] shifted_i;
  logic signed [33:0] shifted_q;

  assign ii = (34'(ii_high) <<< 8) + 34'(ii_low);
  assign qq = (34'(qq_high) <<< 8) + 34'(qq_low);
  assign iq = (34'(iq_high) <<< 8) + 34'(iq_low);
  assign qi = (34'(qi_high) <<< 8) + 34'(qi_low);

  if (CONJUGATE) begin : g_conjugate
    assign sum_i = ii + qq + ROUND;
    assign sum_q = qi - iq + ROUND;
  end else begin : g_plain
    assign sum_i = ii - qq + ROUND;
    assign sum_q = iq + qi + ROUND;
  end

  assign shifted_i = sum_i >>> SHIFT;
  assign shifted_q = sum_q >>> SHIFT;

  // saturation
  function automatic logic [15:0] saturate(input logic signed [33:0] value);
    if (value > 34'sd32767) begin
      return 16'h7fff;
    end else if (value < -34'sd32768) begin
      return 16'h8000;
    end else begin
      return value[15:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    result <= {saturate(shifted_i), saturate(shifted_q)};
  end

endmodule
