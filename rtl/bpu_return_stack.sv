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

  // A push or pop is staged for one cycle and applied at the next edge, so the late decision loads only the
  // staged flags and address. The outputs show the stack with the staged action applied.
  logic                      staged_push;
  logic                      staged_pop;
  logic [47:2]               staged_addr;

  // stack before the staged action, with its top two entries in registers
  logic [Entries-1:0][47:2]  addresses;
  logic [Entries-1:0]        valid;
  logic [PointerWidth-1:0]   base_pointer;
  logic [47:2]               base_top_addr;
  logic                      base_top_valid;
  logic [47:2]               below_addr;
  logic                      below_valid;
  logic                      below_stale;

  logic [PointerWidth-1:0]   push_pointer;
  logic [PointerWidth-1:0]   read_pointer;
  logic                      read_staged;
  logic [47:2]               read_addr;
  logic                      read_valid;

  // The pointer wraps by overflow, so Entries must be a power of two.
  assign push_pointer = base_pointer + 1'b1;

  // show the staged action
  always_comb begin
    if (staged_push) begin
      pointer = push_pointer;
      top_addr = staged_addr;
      top_valid = 1'b1;
    end else if (staged_pop) begin
      pointer = base_pointer - 1'b1;
      top_addr = below_addr;
      top_valid = below_valid;
    end else begin
      pointer = base_pointer;
      top_addr = base_top_addr;
      top_valid = base_top_valid;
    end
  end

  // stage the action
  always_ff @(posedge clk) begin
    if (reset || clear || restore) begin
      staged_push <= 1'b0;
      staged_pop <= 1'b0;
    end else begin
      staged_push <= push;
      staged_pop <= pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      staged_addr <= push_addr;
    end
  end

  // write the staged push into its entry
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      valid <= '0;
    end else if (staged_push) begin
      valid[push_pointer] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_push) begin
      addresses[push_pointer] <= staged_addr;
    end
  end

  // Read one entry: the restored top, the entry below a restored top one cycle later, or the next entry below
  // after a staged pop. A restore may name the entry that a staged push writes at the same edge.
  always_comb begin
    if (restore) begin
      read_pointer = restore_pointer;
    end else if (below_stale) begin
      read_pointer = base_pointer - 1'b1;
    end else begin
      read_pointer = base_pointer - 2'd2;
    end
  end

  assign read_staged = restore && staged_push && restore_pointer == push_pointer;
  assign read_addr = read_staged ? staged_addr : addresses[read_pointer];
  assign read_valid = read_staged || valid[read_pointer];

  // apply the staged action to the stack
  always_ff @(posedge clk) begin
    if (reset || clear) begin
      base_pointer <= '0;
    end else if (restore) begin
      base_pointer <= restore_pointer;
    end else begin
      base_pointer <= pointer;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || clear) begin
      base_top_valid <= 1'b0;
      below_valid <= 1'b0;
      below_stale <= 1'b0;
    end else if (restore) begin
      base_top_valid <= read_valid;
      below_stale <= 1'b1;
    end else begin
      base_top_valid <= top_valid;
      if (below_stale || staged_pop) begin
        below_valid <= read_valid;
      end else if (staged_push) begin
        below_valid <= base_top_valid;
      end
      below_stale <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (restore) begin
      base_top_addr <= read_addr;
    end else begin
      base_top_addr <= top_addr;
      if (below_stale || staged_pop) begin
        below_addr <= read_addr;
      end else if (staged_push) begin
        below_addr <= base_top_addr;
      end
    end
  end

endmodule
