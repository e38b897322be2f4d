// Indirect tries on virtual branch addresses

module bpu_indirect
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        allowed,
  input  logic        redirect_valid,

  // block whose indirect branch needs tries
  input  logic        f2_valid,
  input  logic        f2_tries,
  input  logic [47:2] f2_address,
  input  logic [15:0] f2_history,
  input  logic [47:2] f2_entry_target,

  // lookup of the try read last
  input  logic        try_hit,
  input  logic [47:2] try_target,
  input  logic [1:0]  try_counter,

  // requests to F0
  output logic        try_read,
  output logic [47:2] try_address,
  output logic [12:0] try_global_index,
  output logic        try_load,
  output logic [47:2] load_target,
  output logic        active,
  output logic        search_cycle,

  // checkpoint patch of the block
  output logic        patch_valid,
  output logic [1:0]  patch_source,
  output logic [1:0]  patch_try,
  output logic [1:0]  patch_counter
);

  logic [1:0]  presented;
  logic        predicted;
  logic        start;
  logic        evaluate;
  logic        found;
  logic        next_try;
  logic        failed;
  logic [1:0]  read_number;
  logic [42:0] virtual_block;
  logic [15:0] shifted_history;

  // start in the F2 cycle
  assign start = allowed && f2_valid && f2_tries && !active;

  // Present the next try before the result of the last one is known, one try per cycle.
  assign evaluate = allowed && active && !predicted && presented != 2'd0;
  assign found = try_hit && try_counter[1];
  assign next_try = try_hit && !try_counter[1] && presented != 2'd3;

  assign try_load = allowed && active && predicted;
  assign try_read = start || (evaluate && presented != 2'd3);
  assign failed = evaluate && !found && !next_try;
  assign search_cycle = start || evaluate || try_load;

  assign read_number = start ? 2'd1 : presented + 2'd1;
  assign virtual_block = f2_address[47:5] ^ hash_value(read_number);
  assign shifted_history = f2_history << read_number;
  assign try_address = {virtual_block, f2_address[4:2]};
  assign try_global_index = virtual_block[12:0] ^ shifted_history[12:0];

  always_ff @(posedge clk) begin
    if (reset || redirect_valid) begin
      active <= 1'b0;
      predicted <= 1'b0;
      presented <= '0;
    end else begin
      if (start) begin
        active <= 1'b1;
        presented <= 2'd1;
      end else if (try_load) begin
        active <= 1'b0;
        predicted <= 1'b0;
        presented <= '0;
      end else if (evaluate) begin
        if (presented != 2'd3) begin
          presented <= presented + 2'd1;
        end
        if (found || failed) begin
          predicted <= 1'b1;
        end
      end
    end
  end

  // Start from the target of the branch's own entry, so that a failed search goes on there and never waits for a
  // redirect that the back end may not owe (the code at that slot may no longer be an indirect branch).
  always_ff @(posedge clk) begin
    if (start) begin
      load_target <= f2_entry_target;
    end else if (evaluate && found) begin
      load_target <= try_target;
    end
  end

  // patch the checkpoint
  assign patch_valid = evaluate && (found || failed);
  assign patch_source = found ? SourceTries : SourceNone;
  assign patch_try = found ? presented : 2'd0;
  assign patch_counter = found ? try_counter : 2'd0;

endmodule
