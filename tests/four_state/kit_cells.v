// Kit cell models for four-state simulation

// The kit's own models need timing-check delayed nets that Icarus leaves undriven, so these give the
// same function without timing.
module DFFASRHQNx1_ASAP7_75t_L (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (RESETN === 1'b0) QN <= 1'b1;
    else if (SETN === 1'b0) QN <= 1'b0;
    else if (RESETN !== 1'b1 || SETN !== 1'b1) QN <= 1'bx;
    else QN <= ~D;
  end
endmodule

module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;
endmodule

module ICGx4_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;

  // Latch the enable while the clock is low
  always @(CLK or ENA or SE) begin
    if (!CLK) open = ENA | SE;
  end

  assign GCLK = CLK & open;
endmodule
