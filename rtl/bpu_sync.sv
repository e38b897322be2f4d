// Two-flop synchronizer

module bpu_sync #(
  parameter int Width = 1
) (
  input  logic             clk,
  input  logic [Width-1:0] async_in,
  output logic [Width-1:0] sync_out
);

  logic [Width-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out <= first_stage;
  end

endmodule
