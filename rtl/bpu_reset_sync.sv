// Reset synchronizer

module bpu_reset_sync (
  input  logic clk,
  input  logic reset_n_async,
  input  logic scan_en,
  output logic reset
);

  logic released;
  logic asserted;

  // Clear the first stage while the pin is low
  DFFASRHQNx1_ASAP7_75t_L u_first (
    .CLK    (clk),
    .D      (1'b0),
    .SETN   (reset_n_async),
    .RESETN (1'b1),
    .QN     (released)
  );

  // Preset the second stage while the pin is low
  DFFASRHQNx1_ASAP7_75t_L u_second (
    .CLK    (clk),
    .D      (released),
    .SETN   (1'b1),
    .RESETN (reset_n_async),
    .QN     (asserted)
  );

  // Hold reset inactive during scan shift
  assign reset = asserted & ~scan_en;

endmodule
