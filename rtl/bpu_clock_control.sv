// Root clock gates

module bpu_clock_control #(
  parameter int Drive = 4
) (
  input  logic clk,
  input  logic scan_en,
  input  logic core_reset,
  input  logic predict_enable,
  input  logic update_enable,
  input  logic table_enable,
  output logic clk_predict,
  output logic clk_update,
  output logic clk_table
);

  // Keep every branch running through reset
  bpu_clock_gate #(
    .Drive (Drive)
  ) u_predict_gate (
    .clk         (clk),
    .enable      (predict_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_predict)
  );

  bpu_clock_gate #(
    .Drive (Drive)
  ) u_update_gate (
    .clk         (clk),
    .enable      (update_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_update)
  );

  bpu_clock_gate #(
    .Drive (Drive)
  ) u_table_gate (
    .clk         (clk),
    .enable      (table_enable | core_reset),
    .test_enable (scan_en),
    .gated_clk   (clk_table)
  );

endmodule
