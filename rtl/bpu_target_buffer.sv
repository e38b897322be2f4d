// Target buffer and final choice

module bpu_target_buffer
  import bpu_pkg::*;
(
  input  logic              clk_table,
  input  logic              reset,

  input  logic              tb_enable,
  input  logic              direction_enable,
  input  logic              indirect_enable,

  // macro read by F0
  input  logic              fetch_read,
  input  logic [7:0]        read_set,

  // block in F1
  input  logic [47:2]       fetch_address,
  input  logic              fetch_live,
  input  logic              fetch_has_data,

  // update port, one group per way
  input  logic [3:0]        update_enable,
  input  logic [3:0]        update_write,
  input  logic [3:0][7:0]   update_address,
  input  logic [3:0][127:0] update_data,
  output logic [3:0][127:0] way_data,

  // target registers per slot
  input  logic [5:0]        tr_held,
  input  logic [5:0]        tr_vote,
  input  logic [5:0][2:0]   tr_class,
  input  logic [5:0][1:0]   tr_counter,
  output logic [5:0]        tr_target_select,

  // direction counters of the block per slot
  input  logic [5:0][1:0]   bimodal_counter,
  input  logic [5:0][1:0]   global_counter,

  // return-stack top valid, masked by its enable
  input  logic              stack_valid,

  // final choice
  output logic              final_taken,
  output logic [2:0]        final_slot,
  output logic [3:0]        final_ways,
  output logic              final_stack,
  output logic              final_tries,
  output logic              final_push,
  output logic              final_pop,
  output logic [1:0]        final_source,
  output logic [1:0]        final_counter,

  // way target of the F2 block
  input  logic [3:0]        f2_ways,
  output logic [47:2]       f2_way_target,

  // indirect try evaluation at the slot of the branch
  input  logic [2:0]        try_slot,
  output logic              try_hit,
  output logic [47:2]       try_target,
  output logic [1:0]        try_counter
);

  // macros, low word and high word of each way
  logic [3:0][63:0] low_data;
  logic [3:0][63:0] high_data;

  for (genvar w = 0; w < 4; w++) begin : g_way
    logic       macro_enable;
    logic [7:0] macro_address;

    assign macro_enable = fetch_read || update_enable[w];
    assign macro_address = update_enable[w] ? update_address[w] : read_set;

    bpu_sram_256x64 u_low (
      .clk   (clk_table),
      .ce    (macro_enable),
      .we    (update_write[w]),
      .addr  (macro_address),
      .wdata (update_data[w][63:0]),
      .rdata (low_data[w])
    );

    bpu_sram_256x64 u_high (
      .clk   (clk_table),
      .ce    (macro_enable),
      .we    (update_write[w]),
      .addr  (macro_address),
      .wdata (update_data[w][127:64]),
      .rdata (high_data[w])
    );

    assign way_data[w] = {high_data[w], low_data[w]};
  end

  // tag compare per way on the live read
  logic [3:0]       live_hit;
  logic [3:0]       live_virtual;
  logic [3:0][2:0]  live_slot;
  logic [3:0][2:0]  live_class;
  logic [3:0]       live_chooser;
  logic [3:0][45:0] live_target;

  // Bit 18 of the low word, the top bit of spare_low, marks a virtual branch of tries 1 to 3.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      buffer_entry_t entry;
      entry = buffer_entry_t'({high_data[w], low_data[w]});
      live_hit[w] = entry.valid && entry.tag == fetch_address[47:13];
      live_virtual[w] = entry.spare_low[18];
      live_slot[w] = entry.slot;
      live_class[w] = entry.branch_class;
      live_chooser[w] = entry.chooser;
      live_target[w] = entry.target;
    end
  end

  // copies for a held block
  logic [3:0]       copy_hit;
  logic [3:0]       copy_virtual;
  logic [3:0][2:0]  copy_slot;
  logic [3:0][2:0]  copy_class;
  logic [3:0]       copy_chooser;
  logic [3:0][45:0] copy_target;

  always_ff @(posedge clk_table) begin
    if (reset) begin
      copy_hit <= '0;
    end else if (fetch_live) begin
      copy_hit <= live_hit;
      copy_virtual <= live_virtual;
      copy_slot <= live_slot;
      copy_class <= live_class;
      copy_chooser <= live_chooser;
      copy_target <= live_target;
    end
  end

  logic [3:0]       way_hit;
  logic [3:0]       way_virtual;
  logic [3:0][2:0]  way_slot;
  logic [3:0][2:0]  way_class;
  logic [3:0]       way_chooser;
  logic [3:0][45:0] way_target;
  logic             visible;

  assign visible = fetch_has_data && tb_enable;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_hit[w] = visible && (fetch_live ? live_hit[w] : copy_hit[w]);
      way_virtual[w] = fetch_live ? live_virtual[w] : copy_virtual[w];
      way_slot[w] = fetch_live ? live_slot[w] : copy_slot[w];
      way_class[w] = fetch_live ? live_class[w] : copy_class[w];
      way_chooser[w] = fetch_live ? live_chooser[w] : copy_chooser[w];
      way_target[w] = fetch_live ? live_target[w] : copy_target[w];
    end
  end

  // Find the lowest real way per slot. A virtual branch written into this block's set belongs to an indirect
  // branch elsewhere, so it must never make a slot taken or start a search here.
  logic [5:0][3:0] slot_way;
  logic [5:0]      tb_held;
  logic [5:0][2:0] tb_class;
  logic [5:0]      tb_chooser;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      logic [3:0] at_slot;
      logic [3:0] lowest;
      for (int w = 0; w < 4; w++) begin
        at_slot[w] = way_hit[w] && !way_virtual[w] && way_slot[w] == 3'(s);
      end
      lowest[0] = at_slot[0];
      lowest[1] = at_slot[1] && !at_slot[0];
      lowest[2] = at_slot[2] && at_slot[1:0] == 2'b00;
      lowest[3] = at_slot[3] && at_slot[2:0] == 3'b000;
      slot_way[s] = lowest;
      tb_held[s] = |at_slot;
      tb_class[s] = '0;
      tb_chooser[s] = 1'b0;
      for (int w = 0; w < 4; w++) begin
        tb_class[s] = tb_class[s] | ({3{lowest[w]}} & way_class[w]);
        tb_chooser[s] = tb_chooser[s] | (lowest[w] & way_chooser[w]);
      end
    end
  end

  // direction and target source of each slot
  logic       directions;
  logic       virtual_tries;
  logic [5:0] slot_taken;
  logic [5:0] slot_virtual;
  logic [5:0] slot_stack;
  logic [5:0] slot_tr_target;
  logic [5:0] slot_tb_target;
  logic [5:0] slot_tries;
  logic [5:0][1:0] slot_source;
  logic [5:0][1:0] slot_counter;
  logic [5:0][2:0] slot_class;

  assign directions = visible && direction_enable;
  assign virtual_tries = directions && indirect_enable;

  always_comb begin
    for (int s = 0; s < 6; s++) begin
      logic [1:0] dynamic_counter;
      logic       dynamic_taken;
      logic       buffer_taken;
      logic       return_class;
      logic [1:0] virtual_counter;

      virtual_counter = global_counter[s];
      dynamic_counter = directions ? (tb_chooser[s] ? global_counter[s] : bimodal_counter[s]) : tr_counter[s];
      dynamic_taken = (directions || tr_held[s]) && dynamic_counter[1];
      return_class = tb_class[s] == ClassReturn;

      case (tb_class[s])
        ClassDynamic: buffer_taken = dynamic_taken;
        ClassStaticNotTaken: buffer_taken = 1'b0;
        ClassReturn: buffer_taken = stack_valid;
        default: buffer_taken = 1'b1;
      endcase

      slot_taken[s] = tb_held[s] ? buffer_taken : tr_vote[s];
      slot_virtual[s] = tb_held[s] && is_indirect(tb_class[s]) && !tr_held[s] && virtual_tries;
      slot_stack[s] = tb_held[s] ? return_class : tr_class[s] == ClassReturn;
      slot_tr_target[s] = tb_held[s] ? (!return_class && !slot_virtual[s] && tr_held[s]) : tr_class[s] != ClassReturn;
      slot_tb_target[s] = tb_held[s] && !return_class && !tr_held[s];
      slot_tries[s] = slot_virtual[s] && !virtual_counter[1];
      slot_class[s] = tb_held[s] ? tb_class[s] : tr_class[s];

      if (!tb_held[s]) begin
        slot_source[s] = SourceTargetRegister;
        slot_counter[s] = tr_counter[s];
      end else if (slot_virtual[s]) begin
        slot_source[s] = SourceTries;
        slot_counter[s] = global_counter[s];
      end else begin
        slot_source[s] = SourceTargetBuffer;
        slot_counter[s] = tb_class[s] == ClassDynamic ? dynamic_counter : 2'd0;
      end
    end
  end

  // first taken slot at or after the entry slot
  logic [5:0] final_select;

  bpu_resolver u_resolver (
    .taken      (slot_taken),
    .entry_slot (slot_index(fetch_address[4:2])),
    .hit        (final_taken),
    .slot       (final_slot),
    .select     (final_select)
  );

  assign tr_target_select = final_select & slot_tr_target;

  // attributes of the winning slot
  always_comb begin
    final_tries = |(final_select & slot_tries);
    final_stack = |(final_select & slot_stack);
    final_push = 1'b0;
    final_pop = 1'b0;
    for (int s = 0; s < 6; s++) begin
      final_push = final_push | (final_select[s] & is_call(slot_class[s]));
      final_pop = final_pop | (final_select[s] & slot_class[s] == ClassReturn);
    end
    final_source = '0;
    final_counter = '0;
    for (int s = 0; s < 6; s++) begin
      final_source = final_source | ({2{final_select[s]}} & slot_source[s]);
      final_counter = final_counter | ({2{final_select[s]}} & slot_counter[s]);
    end

    final_ways = '0;
    for (int s = 0; s < 6; s++) begin
      final_ways = final_ways | ({4{final_select[s] & slot_tb_target[s]}} & slot_way[s]);
    end
  end

  always_comb begin
    f2_way_target = '0;
    for (int w = 0; w < 4; w++) begin
      f2_way_target = f2_way_target | ({46{f2_ways[w]}} & copy_target[w]);
    end
  end

  // lowest way holding a virtual branch at the try slot
  always_comb begin
    logic [3:0] try_match;
    logic       found;

    for (int w = 0; w < 4; w++) begin
      try_match[w] = way_hit[w] && way_virtual[w] && way_slot[w] == try_slot;
    end
    try_hit = |try_match;
    try_target = '0;
    found = 1'b0;
    for (int w = 0; w < 4; w++) begin
      if (try_match[w] && !found) begin
        try_target = way_target[w];
        found = 1'b1;
      end
    end

    try_counter = '0;
    for (int s = 0; s < 6; s++) begin
      if (try_slot == 3'(s)) begin
        try_counter = global_counter[s];
      end
    end
  end

endmodule
