// 256x128 single-port SRAM model

module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  integer    row;

  // An unknown address or write enable on an enabled cycle, or an unknown enable
  // with a possible write, makes the whole array unknown.
  always @(posedge clk) begin
    if ((ce_in === 1'b1 && ^{we_in, addr_in} === 1'bx) || (ce_in !== 1'b1 && ce_in !== 1'b0 && we_in !== 1'b0)) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end else if (ce_in === 1'b1) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
