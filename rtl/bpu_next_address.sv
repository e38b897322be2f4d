// Next-address selection and fetch-address register

module bpu_next_address
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        reset,

  // pipeline conditions
  input  logic        grant_active,
  input  logic        request_full,
  input  logic        ids_available,
  input  logic        ids_plenty,
  input  logic        sweep_busy,
  input  logic        sweep_start,

  // target-register choice for the block in F1
  input  logic        choice_taken,
  input  logic [2:0]  choice_slot,
  input  logic [47:2] choice_target,
  input  logic        choice_stack,
  input  logic [5:0]  choice_select,
  input  logic [5:0][17:5] slot_row_index,

  // final choice for the block in F1
  input  logic        final_taken,
  input  logic [2:0]  final_slot,
  input  logic [3:0]  final_ways,
  input  logic [TargetEntries-1:0] final_entries,
  input  logic        final_stack,
  input  logic [47:2] stack_top,
  input  logic        final_tries,

  // target of the F2 block from its sources
  output logic [3:0]  f2_ways,
  output logic [TargetEntries-1:0] f2_entries,
  input  logic [47:2] f2_way_target,
  input  logic [47:2] f2_register_target,

  // history before the block in F1
  input  logic [15:0] history,

  // redirect capture and its restored history
  input  logic        redirect_valid,
  input  logic [47:2] redirect_address,
  input  logic [15:0] redirect_history,

  input  logic [47:2] reset_address,

  // indirect tries
  input  logic        try_read,
  input  logic [47:2] try_address,
  input  logic [12:0] try_global_index,
  input  logic        try_load,
  input  logic [47:2] try_target,
  input  logic        tries_active,

  // fetch-address register
  output logic [47:2] fetch_address,
  output logic [47:2] match_address,
  output logic [12:0] fetch_global_index,
  output logic        fetch_live,
  output logic        fetch_has_data,

  // macro read by F0
  output logic        fetch_read,
  output logic [7:0]  read_set,
  output logic [7:0]  read_bimodal_row,
  output logic [7:0]  read_global_row,

  // issue and F2
  output logic        allowed,
  output logic        advance,
  output logic        resteer,
  output logic        f2_valid,
  output logic        f2_tries,
  output logic [47:2] f2_final_target,
  output logic [47:2] f2_address,
  output logic [2:0]  f2_slot,
  output logic [15:0] f2_history,
  output logic [47:2] fetch_successor,
  output logic        fetch_busy
);

  logic        fetch_valid;
  logic        start_pending;
  logic        reserve_open;
  logic        f2_final_taken;
  logic        f2_first;
  logic        f2_stack;
  logic [47:2] f2_stack_top;
  logic [47:2] f2_target_hold;
  logic [42:0] f2_successor;
  logic        f2_choice_taken;
  logic [2:0]  f2_choice_slot;
  logic        f2_choice_stack;
  logic        f2_target_differ;

  logic        f2_differ;
  logic        f2_resteer;
  logic        ids_ok;
  logic        override_load;
  logic        fetch_load;
  logic [47:2] sequential_address;
  logic [47:2] f2_next_address;
  logic [47:2] override_address;
  logic [12:0] override_global_index;
  logic [47:2] loop_address;
  logic [17:5] choice_index;
  logic [7:0]  choice_global_row;
  logic [17:5] loop_index;
  logic [7:0]  loop_global_row;
  logic [17:5] next_index;
  logic [12:0] loop_global_index;
  logic [47:2] next_address;
  logic [12:0] next_global_index;

  // hold conditions of F0, which also yields to a redirect or the first fetch after reset
  assign allowed = !grant_active && !request_full && !redirect_valid && !start_pending;

  // Assemble the final target in the first F2 cycle and hold it while F2 waits, because the copies move on.
  assign f2_final_target = f2_first ? f2_way_target | f2_register_target | ({46{f2_stack}} & f2_stack_top)
                                    : f2_target_hold;

  always_ff @(posedge clk) begin
    if (f2_first) begin
      f2_target_hold <= f2_final_target;
    end
  end

  // compare with the choice F0 followed
  // Targets can differ only at a slot that both choices take and the target registers hold, so the final target is
  // the stack top or that entry's target. F2 reads the target that the entry held in F1, even when a hint rewrote
  // the entry at the issue edge, so it is the fetch address (zero for a return). Testing these cases keeps the entry
  // select out of the advance path.
  logic target_differ_first;
  logic target_differ_hold;

  always_comb begin
    if (f2_stack) begin
      target_differ_first = f2_stack_top != fetch_address;
    end else begin
      target_differ_first = f2_choice_stack && fetch_address != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (f2_first) begin
      target_differ_hold <= target_differ_first;
    end
  end

  assign f2_target_differ = f2_first ? target_differ_first : target_differ_hold;
  assign f2_differ = f2_final_taken != f2_choice_taken
                  || (f2_final_taken && (f2_slot != f2_choice_slot || f2_target_differ));

  // check against the assembled target
  always_ff @(posedge clk) begin
    if (!reset && f2_valid && !f2_tries) begin
      assert (f2_differ == (f2_final_taken != f2_choice_taken
                            || (f2_final_taken && (f2_slot != f2_choice_slot || f2_final_target != fetch_address))))
        else $error("F2 compare differs from the assembled target %h", f2_final_target);
    end
  end

  assign f2_resteer = f2_valid && !f2_tries && f2_differ;
  assign resteer = allowed && f2_resteer;

  // keep the identifier reserve
  assign ids_ok = ids_available && (ids_plenty || reserve_open);

  assign advance = allowed && fetch_valid && !(f2_valid && (f2_tries || f2_differ)) && !tries_active && ids_ok;

  // early candidates
  assign sequential_address = {next_block(fetch_address[47:5]), 3'b000};
  assign fetch_successor = sequential_address;
  assign f2_next_address = f2_final_taken ? f2_final_target : {f2_successor, 3'b000};

  always_comb begin
    if (redirect_valid) begin
      override_address = redirect_address;
      override_global_index = redirect_address[17:5] ^ redirect_history[12:0];
    end else if (start_pending) begin
      override_address = reset_address;
      override_global_index = reset_address[17:5] ^ history[12:0];
    end else if (f2_resteer) begin
      override_address = f2_next_address;
      override_global_index = f2_next_address[17:5] ^ history[12:0];
    end else if (try_load) begin
      override_address = try_target;
      override_global_index = try_target[17:5] ^ history[12:0];
    end else begin
      override_address = try_address;
      override_global_index = try_global_index;
    end
  end

  assign override_load = redirect_valid || start_pending || (allowed && (f2_resteer || try_load || try_read));
  assign fetch_load = override_load || advance;

  // resteer loop
  assign loop_address = choice_taken ? choice_target : sequential_address;
  assign loop_global_index = {loop_address[17:6] ^ history[11:0], loop_address[5] ^ choice_taken};

  assign next_address = override_load ? override_address : loop_address;
  assign next_global_index = override_load ? override_global_index : loop_global_index;

  // Select the macro rows from the per-slot index bits of the target registers, hashed ahead of the select
  always_comb begin
    choice_index = '0;
    choice_global_row = '0;
    for (int s = 0; s < 6; s++) begin
      logic [17:5] row_index;
      row_index = slot_row_index[s];
      choice_index = choice_index | ({13{choice_select[s]}} & row_index);
      choice_global_row = choice_global_row | ({8{choice_select[s]}} & (row_index[17:10] ^ history[11:4]));
    end
  end

  assign loop_index = choice_taken ? choice_index : sequential_address[17:5];
  assign loop_global_row = choice_taken ? choice_global_row : sequential_address[17:10] ^ history[11:4];
  assign next_index = override_load ? override_address[17:5] : loop_index;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (choice_index == choice_target[17:5])
        else $error("row select %h differs from the target %h", choice_index, choice_target);
    end
  end

  // read the macros for the loaded block
  assign fetch_read = fetch_load && !sweep_busy && !sweep_start;
  assign read_set = next_index[12:5];
  assign read_bimodal_row = next_index[15:8];
  assign read_global_row = override_load ? override_global_index[12:5] : loop_global_row;

  // fetch-address register
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_live <= 1'b0;
      fetch_has_data <= 1'b0;
      start_pending <= 1'b1;
      reserve_open <= 1'b0;
    end else begin
      fetch_live <= fetch_read;

      if (fetch_load) begin
        fetch_address <= next_address;
        fetch_global_index <= next_global_index;
        fetch_has_data <= fetch_read;
      end else if (sweep_start) begin
        fetch_has_data <= 1'b0;
      end

      if (redirect_valid) begin
        fetch_valid <= 1'b1;
      end else if (start_pending) begin
        fetch_valid <= 1'b1;
      end else if (allowed && try_read && !f2_resteer && !try_load) begin
        fetch_valid <= 1'b0;
      end else if (fetch_load) begin
        fetch_valid <= 1'b1;
      end

      if (override_load) begin
        start_pending <= 1'b0;
      end

      if (redirect_valid) begin
        reserve_open <= 1'b1;
      end else if (advance) begin
        reserve_open <= 1'b0;
      end
    end
  end

  // Copy the fetch address for the target-register compare, which has a fan-out of its own.
  // The copy loads the register's next value every cycle, so synthesis does not merge it with the gated register.
  always_ff @(posedge clk) begin
    match_address <= fetch_load ? next_address : fetch_address;
  end

  // F2 register
  always_ff @(posedge clk) begin
    if (reset) begin
      f2_first <= 1'b0;
    end else begin
      f2_first <= advance;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      f2_valid <= 1'b0;
    end else if (redirect_valid) begin
      f2_valid <= 1'b0;
    end else if (advance) begin
      f2_valid <= 1'b1;
    end else if (allowed) begin
      f2_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      f2_tries <= final_tries;
      f2_address <= fetch_address;
      f2_successor <= sequential_address[47:5];
      f2_slot <= final_slot;
      f2_history <= history;
      f2_final_taken <= final_taken;
      f2_ways <= final_ways;
      f2_entries <= final_entries;
      f2_stack <= final_stack;
      f2_stack_top <= stack_top;
      f2_choice_taken <= choice_taken;
      f2_choice_slot <= choice_slot;
      f2_choice_stack <= choice_stack;
    end
  end

  // root gate enable term
  // Every load needs allowed with a valid block or search, a redirect or the start, so fetch_read is left out.
  assign fetch_busy = start_pending || redirect_valid || fetch_live || sweep_start || f2_first
                   || (allowed && (fetch_valid || f2_valid || tries_active));

endmodule
