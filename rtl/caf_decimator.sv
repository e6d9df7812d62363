// Zoom decimator: sums groups of eight products and rounds the sum to a mean.
module caf_decimator (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        product_valid,
  input  logic [31:0] product,
  output logic        sample_valid,
  output logic [31:0] sample
);

  logic [2:0] group_index;
  logic       group_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_index <= '0;
      group_done <= 1'b0;
      sample_valid <= 1'b0;
    end else begin
      if (start) begin
        group_index <= '0;
      end else if (product_valid) begin
        group_index <= group_index + 3'd1;
      end
      group_done <= product_valid && (group_index == 3'd7);
      sample_valid <= group_done;
    end
  end

  // sum of eight and rounded mean
  // The mean of eight 16-bit words, rounded down after adding 4, always lies
  // within 16 bits, so the saturation of the rounded sum needs no logic.
  for (genvar part = 0; part < 2; part++) begin : g_part
    logic signed [15:0] value;
    logic signed [18:0] sum;
    logic [15:0] mean;

    assign value = product[16*part +: 16];

    always_ff @(posedge clk) begin
      if (product_valid) begin
        sum <= (group_index == 3'd0) ? 19'(value) : sum + 19'(value);
      end
    end

    always_ff @(posedge clk) begin
      if (group_done) begin
        mean <= 16'((sum + 19'sd4) >>> 3);
      end
    end
  end

  assign sample = {g_part[1].mean, g_part[0].mean};

endmodule
