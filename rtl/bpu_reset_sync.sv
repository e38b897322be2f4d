// Reset synchronizer

module bpu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic scan_en,
  output logic reset
);

  logic sampled_low;
  logic released;

  // Sample the pin
  // Assertion is synchronized as well as release, because every user of the reset is a synchronous input
  // that an assertion between clock edges would race.
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (reset_n_async),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (sampled_low)
  );

  // Resolve the sample
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (sampled_low),
    .SETN   (1'b1),
    .RESETN (1'b1),
    .QN     (released)
  );

  // Hold reset inactive during scan shift
  assign reset = ~released & ~scan_en;

endmodule
