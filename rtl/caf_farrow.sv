// Cubic Lagrange interpolator in Horner form, for I and Q separately.
// The first stage forms the difference terms d3 to d0 (scaled by 6) from the
// four taps. Each Horner step then multiplies by mu over two stages, the two
// bytes of mu in the first and their sum with the next term in the second,
// and the last stage divides by 6 with the constant 10923/65536.
module caf_farrow (
  input  logic        clk,
  input  logic [31:0] tap_minus1,
  input  logic [31:0] tap_0,
  input  logic [31:0] tap_1,
  input  logic [31:0] tap_2,
  input  logic [15:0] mu,
  output logic [31:0] sample
);

  // mu for the three Horner steps
  logic [15:0] mu_terms;
  logic [15:0] mu_h2_sum;
  logic [15:0] mu_h1_product;
  logic [15:0] mu_h1_sum;
  logic [15:0] mu_h0_product;

  always_ff @(posedge clk) begin
    mu_terms <= mu;
    mu_h2_sum <= mu_terms;
    mu_h1_product <= mu_h2_sum;
    mu_h1_sum <= mu_h1_product;
    mu_h0_product <= mu_h1_sum;
  end

  // A product term (v * mu) >>> 16 is split as v * mu_high * 256 + v * mu_low.
  // The low product loses its low byte before the register, because nothing
  // else reaches those bits and they carry nothing into the sum. The sum bits
  // below the shift only carry, so they are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] x_minus1;
    logic signed [15:0] x_0;
    logic signed [15:0] x_1;
    logic signed [15:0] x_2;
    logic signed [19:0] wide_minus1;
    logic signed [19:0] wide_0;
    logic signed [19:0] wide_1;
    logic signed [19:0] wide_2;

    assign x_minus1 = tap_minus1[16*part +: 16];
    assign x_0 = tap_0[16*part +: 16];
    assign x_1 = tap_1[16*part +: 16];
    assign x_2 = tap_2[16*part +: 16];
    assign wide_minus1 = 20'(x_minus1);
    assign wide_0 = 20'(x_0);
    assign wide_1 = 20'(x_1);
    assign wide_2 = 20'(x_2);

    // difference terms
    logic signed [18:0] d3;
    logic signed [19:0] d2;
    logic signed [19:0] d1;
    logic signed [18:0] d0;

    always_ff @(posedge clk) begin
      d3 <= 19'(wide_2 - wide_minus1 + 20'sd3 * (wide_0 - wide_1));
      d2 <= 20'sd3 * (wide_minus1 + wide_1) - 20'sd6 * wide_0;
      d1 <= 20'sd6 * wide_1 - 20'sd2 * wide_minus1 - 20'sd3 * wide_0 - wide_2;
      d0 <= 19'(20'sd6 * wide_0);
    end

    // h2 = d2 + ((d3 * mu) >>> 16)
    logic signed [26:0] h2_high_product;
    logic signed [26:0] h2_low_product;
    logic signed [26:0] h2_high;
    logic signed [18:0] h2_low;
    logic signed [19:0] d2_h2_product;
    logic signed [19:0] d1_h2_product;
    logic signed [18:0] d0_h2_product;
    logic signed [28:0] h2_sum;
    logic signed [20:0] h2;
    logic signed [19:0] d1_h2_sum;
    logic signed [18:0] d0_h2_sum;

    assign h2_high_product = d3 * $signed({1'b0, mu_terms[15:8]});
    assign h2_low_product = d3 * $signed({1'b0, mu_terms[7:0]});

    always_ff @(posedge clk) begin
      h2_high <= h2_high_product;
      h2_low <= h2_low_product[26:8];
      d2_h2_product <= d2;
      d1_h2_product <= d1;
      d0_h2_product <= d0;
    end

    assign h2_sum = 29'(h2_high) + 29'(h2_low) + (29'(d2_h2_product) <<< 8);

    always_ff @(posedge clk) begin
      h2 <= h2_sum[28:8];
      d1_h2_sum <= d1_h2_product;
      d0_h2_sum <= d0_h2_product;
    end

    // h1 = d1 + ((h2 * mu) >>> 16)
    logic signed [28:0] h1_high_product;
    logic signed [28:0] h1_low_product;
    logic signed [28:0] h1_high;
    logic signed [20:0] h1_low;
    logic signed [19:0] d1_h1_product;
    logic signed [18:0] d0_h1_product;
    logic signed [28:0] h1_sum;
    logic signed [20:0] h1;
    logic signed [18:0] d0_h1_sum;

    assign h1_high_product = h2 * $signed({1'b0, mu_h1_product[15:8]});
    assign h1_low_product = h2 * $signed({1'b0, mu_h1_product[7:0]});

    always_ff @(posedge clk) begin
      h1_high <= h1_high_product;
      h1_low <= h1_low_product[28:8];
      d1_h1_product <= d1_h2_sum;
      d0_h1_product <= d0_h2_sum;
    end

    assign h1_sum = h1_high + 29'(h1_low) + (29'(d1_h1_product) <<< 8);

    always_ff @(posedge clk) begin
      h1 <= h1_sum[28:8];
      d0_h1_sum <= d0_h1_product;
    end

    // h0 = d0 + ((h1 * mu) >>> 16)
    logic signed [28:0] h0_high_product;
    logic signed [28:0] h0_low_product;
    logic signed [28:0] h0_high;
    logic signed [20:0] h0_low;
    logic signed [18:0] d0_h0_product;
    logic signed [29:0] h0_sum;
    logic signed [21:0] h0;

    assign h0_high_product = h1 * $signed({1'b0, mu_h0_product[15:8]});
    assign h0_low_product = h1 * $signed({1'b0, mu_h0_product[7:0]});

    always_ff @(posedge clk) begin
      h0_high <= h0_high_product;
      h0_low <= h0_low_product[28:8];
      d0_h0_product <= d0_h1_sum;
    end

    assign h0_sum = 30'(h0_high) + 30'(h0_low) + (30'(d0_h0_product) <<< 8);

    always_ff @(posedge clk) begin
      h0 <= h0_sum[29:8];
    end

    // y = sat16((h0 * 10923 + 2^15) >>> 16)
    // The constant has eight set bits, so its product is a short adder tree
    // and shares one stage with the rounding and saturation.
    logic signed [36:0] scaled_product;
    logic signed [20:0] scaled;
    logic        [15:0] y;

    assign scaled_product = h0 * 37'sd10923 + 37'sd32768;
    assign scaled = scaled_product[36:16];

    always_ff @(posedge clk) begin
      if (scaled > 21'sd32767) begin
        y <= 16'h7fff;
      end else if (scaled < -21'sd32768) begin
        y <= 16'h8000;
      end else begin
        y <= scaled[15:0];
      end
    end
  end
  /* verilator lint_on UNUSEDSIGNAL */

  assign sample = {g_part[1].y, g_part[0].y};

endmodule
