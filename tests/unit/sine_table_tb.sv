// Exhaustive check of the sine table against the reference values.
`timescale 1ns / 1ps
module sine_table_tb;

  logic               clk = 1'b0;
  logic        [9:0]  index = '0;
  logic signed [15:0] sine;
  logic signed [15:0] cosine;
  logic        [31:0] expected [0:1023];

  always #6 clk = ~clk;

  caf_sine_table u_table (
    .clk    (clk),
    .index  (index),
    .sine   (sine),
    .cosine (cosine)
  );

  initial begin
    string folder;
    int errors;
    errors = 0;
    if (!$value$plusargs("cases=%s", folder)) begin
      $fatal(1, "no +cases=FOLDER given");
    end
    $readmemh({folder, "/sine.hex"}, expected);
    for (int t = 0; t < 1024 + 1; t++) begin
      if (t < 1024) begin
        index <= 10'(t);
      end
      @(posedge clk);
      #1;
      if (t >= 1 && {sine, cosine} !== expected[t - 1]) begin
        $error("phase %0d gives %04x %04x, expected %08x", t - 1, sine, cosine, expected[t - 1]);
        errors++;
      end
    end
    $display("sine table: 1024 phases, errors %0d", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
