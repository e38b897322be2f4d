// Dickite-BPU package

package bpu_pkg;

  // target-register entries, 8 to 24
  parameter int TargetEntries = 24;

  // widths and depths
  localparam int AddrWidth = 48;
  localparam int IdWidth = 6;
  localparam int EpochWidth = 3;
  localparam int HistoryWidth = 16;
  localparam int RasEntries = 32;
  localparam int InflightEntries = 64;
  localparam int NamedLiveLimit = 3;
  localparam int RetireQueueDepth = 4;
  localparam int ReserveIds = NamedLiveLimit + RetireQueueDepth + 1;
  localparam int WriteBufferDepth = 4;
  localparam int IndirectTries = 4;
  localparam int SweepRows = 256;

  // branch classes
  localparam logic [2:0] ClassDynamic = 3'd0;
  localparam logic [2:0] ClassStaticTaken = 3'd1;
  localparam logic [2:0] ClassStaticNotTaken = 3'd2;
  localparam logic [2:0] ClassCall = 3'd3;
  localparam logic [2:0] ClassReturn = 3'd4;
  localparam logic [2:0] ClassJump = 3'd5;
  localparam logic [2:0] ClassIndirect = 3'd6;
  localparam logic [2:0] ClassIndirectCall = 3'd7;

  // virtual branch hashes of tries 1 to 3, try 0 uses the branch itself
  localparam logic [42:0] HashValue1 = 43'h1D8_E4E2_7C47;
  localparam logic [42:0] HashValue2 = 43'h3B1_C9C4_F88E;
  localparam logic [42:0] HashValue3 = 43'h6E0_B8A7_D31D;

  // sources of the final choice
  localparam logic [1:0] SourceNone = 2'd0;
  localparam logic [1:0] SourceTargetRegister = 2'd1;
  localparam logic [1:0] SourceTargetBuffer = 2'd2;
  localparam logic [1:0] SourceTries = 2'd3;

  // return-stack actions
  localparam logic [1:0] ActionNone = 2'd0;
  localparam logic [1:0] ActionPush = 2'd1;
  localparam logic [1:0] ActionPop = 2'd2;

  // write-buffer groups after the four target-buffer ways
  localparam logic [3:0] GroupBimodal = 4'd4;
  localparam logic [3:0] GroupGlobal = 4'd5;

  // checkpoint word
  typedef struct packed {
    logic [16:0] spare;
    logic [12:0] global_index;
    logic [2:0]  exit_slot;
    logic        taken;
    logic [1:0]  counter;
    logic [1:0]  try_number;
    logic [1:0]  source;
    logic [1:0]  action;
    logic        top_valid;
    logic [4:0]  pointer;
    logic [15:0] history;
  } checkpoint_t;

  // target-buffer entry, high word over low word
  typedef struct packed {
    logic [17:0] spare_high;
    logic [45:0] target;
    logic        valid;
    logic [34:0] tag;
    logic [2:0]  slot;
    logic [2:0]  branch_class;
    logic [1:0]  use_count;
    logic        chooser;
    logic [18:0] spare_low;
  } buffer_entry_t;

  // slot index in the block from address bits 4:2
  function automatic logic [2:0] slot_index(input logic [2:0] code);
    logic [2:0] index;
    index = code[2] ? 3'd3 + {1'b0, code[1:0]} : {1'b0, code[1:0]};
    return index;
  endfunction

  // one-hot of a slot index, zero for 6 and 7
  function automatic logic [5:0] slot_onehot(input logic [2:0] index);
    logic [5:0] onehot;
    for (int s = 0; s < 6; s++) begin
      onehot[s] = index == 3'(s);
    end
    return onehot;
  endfunction

  // saturating 2-bit counter step
  function automatic logic [1:0] counter_step(input logic [1:0] value, input logic taken);
    logic [1:0] result;
    if (taken) begin
      result = value == 2'd3 ? 2'd3 : value + 2'd1;
    end else begin
      result = value == 2'd0 ? 2'd0 : value - 2'd1;
    end
    return result;
  endfunction

  // hash of try 0 to 3
  function automatic logic [42:0] hash_value(input logic [1:0] number);
    logic [42:0] value;
    case (number)
      2'd1: value = HashValue1;
      2'd2: value = HashValue2;
      2'd3: value = HashValue3;
      default: value = '0;
    endcase
    return value;
  endfunction

  // Build the carry of the next block number as a prefix tree, because the successor feeds the resteer loop.
  function automatic logic [42:0] next_block(input logic [42:0] block);
    logic [42:0] ones;
    logic [42:0] result;
    ones = block;
    for (int span = 1; span < 43; span = span * 2) begin
      for (int i = 42; i >= span; i--) begin
        ones[i] = ones[i] & ones[i - span];
      end
    end
    result[0] = ~block[0];
    for (int i = 1; i < 43; i++) begin
      result[i] = block[i] ^ ones[i - 1];
    end
    return result;
  endfunction

  // class tests
  function automatic logic is_call(input logic [2:0] branch_class);
    return branch_class == ClassCall || branch_class == ClassIndirectCall;
  endfunction

  function automatic logic is_indirect(input logic [2:0] branch_class);
    return branch_class == ClassIndirect || branch_class == ClassIndirectCall;
  endfunction

endpackage
