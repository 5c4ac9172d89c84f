// Reset synchronizer, active-high output
module mtt_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // Plain flip-flops with no asynchronous clear, so assertion is synchronous
  // too and a reset edge can never catch a register half written.
  logic [STAGES-1:0] stage;

  always_ff @(posedge clk) begin
    stage[0] <= ~rst_n_in;
    for (int i = 1; i < STAGES; i++)
      stage[i] <= stage[i-1];
  end

  assign rst_out = stage[STAGES-1];

endmodule
