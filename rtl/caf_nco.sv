// Quadratic-phase oscillator: the frequency steps by the Doppler rate on
// every sample and the phase by the frequency. The top ten phase bits address
// the sine table, whose cosine and sine arrive two edges later.
module caf_nco (
  input  logic        clk,
  input  logic        load,
  input  logic        zoom,
  input  logic [9:0]  coarse_peak,
  input  logic [31:0] doppler,
  input  logic        step,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [31:0] phase;
  logic [31:0] frequency;
  logic [31:0] doppler_rate;

  // The zoom pass starts at k0 * 2^22, which moves coarse bin k0 to zero.
  always_ff @(posedge clk) begin
    if (load) begin
      phase <= '0;
      frequency <= zoom ? {coarse_peak, 22'd0} : '0;
      doppler_rate <= doppler;
    end else if (step) begin
      phase <= phase + frequency;
      frequency <= frequency + doppler_rate;
    end
  end

  caf_sine_table u_sine_table (
    .clk    (clk),
    .index  (phase[31:22]),
    .sine   (sine),
    .cosine (cosine)
  );

endmodule
