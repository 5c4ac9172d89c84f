// Two-flop synchronizer, one independent bit per lane
module mtt_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk)
    if (rst) begin
      first_stage <= '0;
      q           <= '0;
    end else begin
      first_stage <= d;
      q           <= first_stage;
    end

endmodule
