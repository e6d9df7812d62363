// Asynchronous assert, synchronous release, bypassed in scan
module caf_reset_synchronizer #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else begin
      stage <= {stage[STAGES-2:0], 1'b1};
    end
  end

  // In scan the reset port drives the flops directly, so the tester controls every reset pin
  assign rst_sync_n = scan_mode ? rst_n : stage[STAGES-1];

endmodule
