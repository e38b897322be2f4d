// 64x64 two-port register file model

module fakeregfile_64x64 (
  output reg  [63:0] rdata_out,
  input  wire [5:0]  raddr_in,
  input  wire        ren_in,
  input  wire        rclk,
  input  wire [63:0] wdata_in,
  input  wire [5:0]  waddr_in,
  input  wire        wen_in,
  input  wire [63:0] wmask_in,
  input  wire        wclk
);

  reg [63:0] memory [0:63];
  integer    row;

  // Write the masked bits. An unknown write enable, or an unknown address with a possible write, makes the whole array unknown.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && ^{wen_in, waddr_in} === 1'bx) begin
      for (row = 0; row < 64; row = row + 1) begin
        memory[row] <= {64{1'bx}};
      end
    end else if (wen_in === 1'b1) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in) | (memory[waddr_in] & wdata_in);
    end
  end

  // Read a row. A read of the row being written at the same edge returns the old word.
  always @(posedge rclk) begin
    if (ren_in === 1'b1 && ^raddr_in !== 1'bx) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
