// Target registers

module bpu_target_registers
  import bpu_pkg::*;
#(
  parameter int Entries = TargetEntries
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             enable,
  input  logic             flush,

  // fetch block in F1 and the return-stack top
  input  logic [47:2]      fetch_address,
  input  logic             stack_valid,
  input  logic [47:2]      stack_top,

  // choice that F0 follows
  output logic             choice_taken,
  output logic [2:0]       choice_slot,
  output logic [47:2]      choice_target,
  output logic             choice_stack,
  output logic [5:0]       choice_select,
  output logic [5:0][17:5] slot_row_index,

  // per-slot view for the final choice
  output logic [5:0]       slot_held,
  output logic [5:0]       slot_vote,
  output logic [5:0][2:0]  slot_class,
  output logic [5:0][1:0]  slot_counter,
  input  logic [5:0]       target_select,
  output logic [Entries-1:0] target_entries,
  input  logic [Entries-1:0] f2_entries,
  output logic [47:2]      f2_target,

  // hint write
  input  logic             hint_write,
  input  logic [47:2]      hint_address,
  input  logic [47:2]      hint_target,
  input  logic [2:0]       hint_class,
  output logic             hint_done,

  // retire training
  input  logic             train,
  input  logic [47:2]      train_address,
  input  logic             train_taken
);

  localparam int IndexWidth = $clog2(Entries);

  logic [Entries-1:0]       entry_valid;
  logic [42:0]              entry_block [Entries];
  logic [2:0]               entry_slot [Entries];
  logic [Entries-1:0][47:2]  entry_target;
  logic [2:0]               entry_class [Entries];
  logic [1:0]               entry_counter [Entries];
  logic [IndexWidth-1:0]    rotation;

  logic [Entries-1:0]       block_match;
  logic [Entries-1:0]       voting;
  logic [Entries-1:0]       returning;
  logic [5:0]               entry_onehot [Entries];
  logic [5:0]               taken;
  logic [Entries-1:0]       picked;
  logic [Entries-1:0]       target_picked;

  // compare the fetch block against every entry
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      entry_onehot[e] = slot_onehot(entry_slot[e]);
      block_match[e] = enable && entry_valid[e] && entry_block[e] == fetch_address[47:5];
      returning[e] = entry_class[e] == ClassReturn;
    end
  end

  // vote of each entry
  // Returns vote apart, because the stack-top valid bit arrives late.
  logic [Entries-1:0] static_vote;

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      case (entry_class[e])
        ClassDynamic: static_vote[e] = entry_counter[e][1];
        ClassStaticNotTaken: static_vote[e] = 1'b0;
        ClassReturn: static_vote[e] = 1'b0;
        default: static_vote[e] = 1'b1;
      endcase
      voting[e] = block_match[e] && (static_vote[e] || (returning[e] && stack_valid));
    end
  end

  // gather votes and holdings per slot
  logic [5:0] static_taken;
  logic [5:0] return_held;

  always_comb begin
    static_taken = '0;
    return_held = '0;
    slot_held = '0;
    slot_class = '0;
    slot_counter = '0;
    for (int e = 0; e < Entries; e++) begin
      for (int s = 0; s < 6; s++) begin
        static_taken[s] = static_taken[s] | (block_match[e] & static_vote[e] & entry_onehot[e][s]);
        return_held[s] = return_held[s] | (block_match[e] & returning[e] & entry_onehot[e][s]);
        slot_held[s] = slot_held[s] | (block_match[e] & entry_onehot[e][s]);
        slot_class[s] = slot_class[s] | ({3{block_match[e] & entry_onehot[e][s]}} & entry_class[e]);
        slot_counter[s] = slot_counter[s] | ({2{block_match[e] & entry_onehot[e][s]}} & entry_counter[e]);
      end
    end
  end

  assign taken = static_taken | (return_held & {6{stack_valid}});
  assign slot_vote = taken;

  // first taken slot at or after the entry slot
  bpu_resolver u_resolver (
    .taken      (taken),
    .entry_slot (slot_index(fetch_address[4:2])),
    .hit        (choice_taken),
    .slot       (choice_slot),
    .select     (choice_select)
  );

  // select the target of the winning entry, or the stack top for a return
  // An entry that a hint wrote at the last edge still stores its old target, so F1 takes the new one from the copy.
  logic [Entries-1:0] rewritten;
  logic [47:2]        written_target;
  logic               picked_rewritten;

  always_comb begin
    choice_target = '0;
    choice_stack = 1'b0;
    picked_rewritten = 1'b0;
    for (int e = 0; e < Entries; e++) begin
      picked[e] = voting[e] && (entry_onehot[e] & choice_select) != 6'd0;
      choice_target = choice_target | ({46{picked[e] & ~returning[e] & ~rewritten[e]}} & entry_target[e]);
      picked_rewritten = picked_rewritten | (picked[e] & ~returning[e] & rewritten[e]);
      choice_stack = choice_stack | (picked[e] & returning[e]);
    end
    choice_target = choice_target | ({46{picked_rewritten}} & written_target) | ({46{choice_stack}} & stack_top);
  end

  // Select the macro index bits of the target per slot beside the resolver, so that F0 needs only a six-way select.
  always_comb begin
    for (int s = 0; s < 6; s++) begin
      logic voted_rewritten;
      voted_rewritten = 1'b0;
      slot_row_index[s] = {13{return_held[s] & stack_valid}} & stack_top[17:5];
      for (int e = 0; e < Entries; e++) begin
        logic [47:2] held_target;
        held_target = entry_target[e];
        slot_row_index[s] = slot_row_index[s]
                          | ({13{block_match[e] & static_vote[e] & entry_onehot[e][s] & ~rewritten[e]}}
                             & held_target[17:5]);
        voted_rewritten = voted_rewritten | (block_match[e] & static_vote[e] & entry_onehot[e][s] & rewritten[e]);
      end
      slot_row_index[s] = slot_row_index[s] | ({13{voted_rewritten}} & written_target[17:5]);
    end
  end

  // target entry of the final choice, read back in F2
  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      target_picked[e] = block_match[e] && (entry_onehot[e] & target_select) != 6'd0;
    end
  end

  assign target_entries = target_picked;

  // A block that leaves F1 at the edge of a hint write reads the old target of the written entry here, because the
  // new target reaches the entry one edge later.
  always_comb begin
    f2_target = '0;
    for (int e = 0; e < Entries; e++) begin
      f2_target = f2_target | ({46{f2_entries[e]}} & entry_target[e]);
    end
  end

  // search by branch address
  logic [Entries-1:0]    train_match;
  logic [Entries-1:0]    train_first;
  logic [Entries-1:0]    hint_match;
  logic                  hint_hit;
  logic [IndexWidth-1:0] hint_index;
  logic [2:0]            train_slot;
  logic [2:0]            hint_slot;

  assign train_slot = slot_index(train_address[4:2]);
  assign hint_slot = slot_index(hint_address[4:2]);

  always_comb begin
    hint_hit = 1'b0;
    hint_index = '0;
    for (int e = Entries - 1; e >= 0; e--) begin
      train_match[e] = entry_valid[e] && entry_block[e] == train_address[47:5] && entry_slot[e] == train_slot;
      hint_match[e] = entry_valid[e] && entry_block[e] == hint_address[47:5] && entry_slot[e] == hint_slot;
      if (hint_match[e]) begin
        hint_hit = 1'b1;
        hint_index = IndexWidth'(e);
      end
    end
  end

  // Train the lowest matching entry by a one-hot select instead of an index, which keeps the retire path short.
  always_comb begin
    logic lower;
    lower = 1'b0;
    for (int e = 0; e < Entries; e++) begin
      train_first[e] = train_match[e] && !lower;
      lower = lower || train_match[e];
    end
  end

  assign hint_done = hint_write;

  logic [47:2] hint_stored_target;

  // return hints keep no target
  assign hint_stored_target = hint_class == ClassReturn ? '0 : hint_target;

  // note the entry that the hint writes and its new target
  logic [Entries-1:0] hint_written;

  always_comb begin
    for (int e = 0; e < Entries; e++) begin
      hint_written[e] = hint_write && IndexWidth'(e) == (hint_hit ? hint_index : rotation);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rewritten <= '0;
    end else begin
      rewritten <= hint_written;
    end
  end

  always_ff @(posedge clk) begin
    if (hint_write) begin
      written_target <= hint_stored_target;
    end
  end

  // Train first and write the hint after, so a hint that takes the entry by rotation wins. A flush wins over both.
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      rotation <= '0;
    end else begin
      for (int e = 0; e < Entries; e++) begin
        if (train && train_first[e]) begin
          entry_counter[e] <= counter_step(entry_counter[e], train_taken);
        end
      end

      // store the target of the last edge's hint write
      for (int e = 0; e < Entries; e++) begin
        if (rewritten[e]) begin
          entry_target[e] <= written_target;
        end
      end

      if (hint_write && hint_hit) begin
        entry_class[hint_index] <= hint_class;
      end

      if (hint_write && !hint_hit) begin
        entry_valid[rotation] <= 1'b1;
        entry_block[rotation] <= hint_address[47:5];
        entry_slot[rotation] <= hint_slot;
        entry_class[rotation] <= hint_class;
        entry_counter[rotation] <= hint_class == ClassDynamic ? 2'd2 : 2'd3;
        rotation <= rotation == IndexWidth'(Entries - 1) ? '0 : rotation + 1'b1;
      end

      if (flush) begin
        entry_valid <= '0;
      end
    end
  end

endmodule
