// Return address stack

module bpu_return_stack #(
  parameter int Entries = 32
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       clear,
  input  logic                       push,
  input  logic [47:2]                push_addr,
  input  logic                       pop,
  input  logic                       restore,
  input  logic [$clog2(Entries)-1:0] restore_pointer,
  output logic [47:2]                top_addr,
  output logic                       top_valid,
  output logic [$clog2(Entries)-1:0] pointer
);

  localparam int PointerWidth = $clog2(Entries);

  logic [Entries-1:0][47:2]  addresses;
  logic [Entries-1:0]        valid;
  logic [PointerWidth-1:0]   push_pointer;
  logic                      write;

  // The pointer wraps by overflow, so Entries must be a power of two.
  assign push_pointer = pointer + 1'b1;
  assign write = push & ~restore;

  // Move the pointer
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      pointer <= '0;
    end else if (restore) begin
      pointer <= restore_pointer;
    end else if (push) begin
      pointer <= push_pointer;
    end else if (pop) begin
      pointer <= pointer - 1'b1;
    end
  end

  // Mark pushed entries valid
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else if (write) begin
      valid[push_pointer] <= 1'b1;
    end
  end

  // Store pushed addresses
  always_ff @(posedge clk) begin
    if (write) begin
      addresses[push_pointer] <= push_addr;
    end
  end

  assign top_addr = addresses[pointer];
  assign top_valid = valid[pointer];

endmodule
