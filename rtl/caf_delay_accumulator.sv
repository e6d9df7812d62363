// Delay accumulator and B tap addressing.
// The position p advances by one sample plus the rate r on every step, and r
// by the acceleration. The four tap words for the even and odd B macros come
// combinationally from the next value of p, so the macros register them at the
// same edge that loads p. Fraction mu and the range flags of the taps follow
// from the registered p one edge later.
module caf_delay_accumulator (
  input  logic        clk,
  input  logic        load,
  input  logic        step,
  input  logic [43:0] delay,
  input  logic [31:0] delay_rate,
  input  logic [31:0] delay_accel,

  // tap words, valid before the edge that loads p
  output logic [8:0]  even_address0,
  output logic [8:0]  even_address1,
  output logic [8:0]  odd_address0,
  output logic [8:0]  odd_address1,

  // one edge after that edge
  output logic [15:0] mu,
  output logic [3:0]  tap_in_range,
  output logic        tap_odd
);

  logic [31:0] fraction;
  logic [11:0] integer_part;
  logic [31:0] rate;
  logic [31:0] accel;

  // fraction adder, Kogge-Stone carries
  wire  [31:0] carry_generate [6];
  wire  [31:0] carry_propagate [6];
  logic [31:0] fraction_sum;
  logic        fraction_carry;

  assign carry_generate[0] = fraction & rate;
  assign carry_propagate[0] = fraction ^ rate;

  for (genvar level = 0; level < 5; level++) begin : g_prefix
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < 32; position++) begin : g_bit
      if (position >= SPAN) begin : g_merge
        assign carry_generate[level+1][position] = carry_generate[level][position] | (carry_propagate[level][position] & carry_generate[level][position-SPAN]);
        assign carry_propagate[level+1][position] = carry_propagate[level][position] & carry_propagate[level][position-SPAN];
      end else begin : g_pass
        assign carry_generate[level+1][position] = carry_generate[level][position];
        assign carry_propagate[level+1][position] = carry_propagate[level][position];
      end
    end
  end

  assign fraction_sum = carry_propagate[0] ^ {carry_generate[5][30:0], 1'b0};
  assign fraction_carry = carry_generate[5][31];

  // integer part, carry select
  // The sign-extended rate plus one sample adds 1 to the integer part for a
  // rate of zero or more and 0 for a negative rate.
  logic [11:0] integer_without_carry;
  logic [11:0] integer_with_carry;
  logic [11:0] integer_next;

  assign integer_without_carry = integer_part + {11'd0, ~rate[31]};
  assign integer_with_carry = integer_part + {10'd0, ~rate[31], rate[31]};
  assign integer_next = fraction_carry ? integer_with_carry : integer_without_carry;

  // tap words
  // Taps k-1 to k+2 sit in macro (k+j) mod 2 at word (k+j)/2, and the even and
  // odd macros each hold two of them at consecutive words.
  function automatic logic [35:0] tap_words(input logic [9:0] position);
    logic [8:0] half;
    logic [8:0] half_next;
    half = position[9:1];
    half_next = half + 9'd1;
    return {position[0] ? half_next : half, position[0] ? half : half - 9'd1, half_next, half};
  endfunction

  logic [35:0] words_hold;
  logic [35:0] words_without_carry;
  logic [35:0] words_with_carry;
  logic [35:0] words_low;
  logic [35:0] words_high;
  logic [35:0] words;

  assign words_hold = tap_words(integer_part[9:0]);
  assign words_without_carry = tap_words(integer_without_carry[9:0]);
  assign words_with_carry = tap_words(integer_with_carry[9:0]);

  // The B address pins must settle within the cycle that steps p, after the
  // adder, the tap logic and the wire to the macros. Both candidate word sets
  // are ready from registers alone, so the carry out of the fraction, which the
  // prefix tree delivers in about six gate levels, only drives the last
  // multiplexer. A ripple carry over 32 bits would not leave the wire and the
  // address setup their share of the slow corner's cycle.
  assign words_low = step ? words_without_carry : words_hold;
  assign words_high = step ? words_with_carry : words_hold;
  assign words = fraction_carry ? words_high : words_low;

  assign even_address0 = words[8:0];
  assign even_address1 = words[17:9];
  assign odd_address0 = words[26:18];
  assign odd_address1 = words[35:27];

  // position, rate and acceleration
  always_ff @(posedge clk) begin
    if (load) begin
      fraction <= delay[31:0];
      integer_part <= delay[43:32];
      rate <= delay_rate;
      accel <= delay_accel;
    end else if (step) begin
      fraction <= fraction_sum;
      integer_part <= integer_next;
      rate <= rate + accel;
    end
  end

  // fraction and tap range
  logic signed [12:0] tap_index [4];

  for (genvar tap = 0; tap < 4; tap++) begin : g_range
    assign tap_index[tap] = $signed({integer_part[11], integer_part}) + 13'(tap - 1);
  end

  always_ff @(posedge clk) begin
    mu <= fraction[31:16];
    tap_odd <= integer_part[0];
    for (int tap = 0; tap < 4; tap++) begin
      tap_in_range[tap] <= tap_index[tap][12:10] == 3'b000;
    end
  end

endmodule
