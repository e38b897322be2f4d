// Table update path and write buffer

module bpu_update
  import bpu_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic              flush_tables,

  // conditions for the macro grant
  input  logic              redirect_near,
  input  logic              request_full,

  // retire at the head of the retire queue
  input  logic              train_valid,
  input  logic              train_live,
  output logic              train_take,
  input  logic [47:2]       train_address,
  input  logic              train_taken,
  input  logic [47:2]       train_target,
  input  logic [2:0]        train_class,
  input  logic [63:0]       train_checkpoint,

  // hint waiting for its prefill
  input  logic              hint_pending,
  input  logic              hint_first,
  output logic              hint_take,
  input  logic [47:2]       hint_address,
  input  logic [47:2]       hint_target,
  input  logic [2:0]        hint_class,

  // target-register training at the start of a retire job
  output logic              register_train,
  output logic [47:2]       register_train_address,
  output logic              register_train_taken,

  // macro read data
  input  logic [3:0][127:0] way_data,
  input  logic [127:0]      bimodal_data,
  input  logic [3:0][127:0] global_data,

  // macro ports
  output logic              sweep_busy,
  output logic              sweep_next,
  output logic              grant_active,
  output logic [3:0]        way_enable,
  output logic [3:0]        way_write,
  output logic [3:0][7:0]   way_address,
  output logic [3:0][127:0] way_update,
  output logic              bimodal_enable,
  output logic              bimodal_write,
  output logic [7:0]        bimodal_address,
  output logic [127:0]      bimodal_update,
  output logic [3:0]        global_enable,
  output logic [3:0]        global_write,
  output logic [3:0][7:0]   global_address,
  output logic [3:0][127:0] global_update,

  input  logic              retire_dropped,
  output logic              write_dropped,
  output logic              buffer_room,
  output logic              update_busy,
  output logic              table_busy
);

  localparam logic [1:0] JobHint = 2'd0;
  localparam logic [1:0] JobTrain = 2'd1;
  localparam logic [1:0] JobWalk = 2'd2;
  localparam logic [1:0] JobFinal = 2'd3;

  localparam logic [1:0] PhaseRead = 2'd0;
  localparam logic [1:0] PhaseLookup = 2'd1;
  localparam logic [1:0] PhaseModify = 2'd2;

  // sweep of every prediction macro
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (reset || flush_tables) begin
      sweep_busy <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_busy) begin
      sweep_row <= sweep_row + 8'd1;
      if (sweep_row == 8'(SweepRows - 1)) begin
        sweep_busy <= 1'b0;
      end
    end
  end

  assign sweep_next = flush_tables || (sweep_busy && sweep_row != 8'(SweepRows - 1));

  // job registers
  logic        job_valid;
  logic [1:0]  job_kind;
  logic [1:0]  job_phase;
  logic [47:2] job_address;
  logic [47:2] job_target;
  logic [2:0]  job_class;
  logic        job_taken;
  checkpoint_t job_checkpoint;
  logic [1:0]  job_step;
  logic        least_valid;
  logic [1:0]  least_use;
  logic [1:0]  least_way;
  logic [1:0]  least_step;

  // rows the job reads
  logic [2:0]  job_slot;
  logic [1:0]  step_number;
  logic [42:0] virtual_block;
  logic [15:0] shifted_history;
  logic [7:0]  job_set;
  logic [34:0] job_tag;
  logic        job_virtual;
  logic [7:0]  job_bimodal_row;
  logic [2:0]  job_bimodal_field;
  logic [12:0] job_global_index;
  logic [1:0]  job_global_macro;

  assign job_slot = slot_index(job_address[4:2]);
  assign job_bimodal_row = job_address[15:8];
  assign job_bimodal_field = job_address[7:5];
  assign job_global_macro = job_global_index[4:3];

  // write buffer
  logic [WriteBufferDepth-1:0]        buffer_valid;
  logic [3:0]                         buffer_group [WriteBufferDepth];
  logic [7:0]                         buffer_index [WriteBufferDepth];
  logic [127:0]                       buffer_data [WriteBufferDepth];
  logic [WriteBufferDepth-1:0]        buffer_older [WriteBufferDepth];
  logic [WriteBufferDepth-1:0]        buffer_first;
  logic [8:0]                         buffer_macro [WriteBufferDepth];

  logic grant_read;
  logic grant_write;

  assign grant_active = grant_read || grant_write;

  // Choose the oldest entry of each group a cycle ahead, to keep the port mux short.
  logic [WriteBufferDepth-1:0] buffer_drain;

  assign buffer_drain = {WriteBufferDepth{grant_write}} & buffer_first;

  // macro ports: sweep, write cycle or read cycle, none during reset
  always_comb begin
    way_enable = '0;
    way_write = '0;
    way_address = '0;
    way_update = '0;
    bimodal_enable = 1'b0;
    bimodal_write = 1'b0;
    bimodal_address = '0;
    bimodal_update = '0;
    global_enable = '0;
    global_write = '0;
    global_address = '0;
    global_update = '0;

    if (reset) begin
      way_enable = '0;
    end else if (sweep_busy) begin
      way_enable = '1;
      way_write = '1;
      bimodal_enable = 1'b1;
      bimodal_write = 1'b1;
      global_enable = '1;
      global_write = '1;
      for (int m = 0; m < 4; m++) begin
        way_address[m] = sweep_row;
        global_address[m] = sweep_row;
      end
      bimodal_address = sweep_row;
    end else if (grant_write) begin
      for (int e = 0; e < WriteBufferDepth; e++) begin
        for (int m = 0; m < 4; m++) begin
          way_enable[m] = way_enable[m] | (buffer_drain[e] & buffer_macro[e][m]);
          way_address[m] = way_address[m] | ({8{buffer_drain[e] & buffer_macro[e][m]}} & buffer_index[e]);
          way_update[m] = way_update[m] | ({128{buffer_drain[e] & buffer_macro[e][m]}} & buffer_data[e]);
          global_enable[m] = global_enable[m] | (buffer_drain[e] & buffer_macro[e][5 + m]);
          global_address[m] = global_address[m] | ({8{buffer_drain[e] & buffer_macro[e][5 + m]}} & buffer_index[e]);
          global_update[m] = global_update[m] | ({128{buffer_drain[e] & buffer_macro[e][5 + m]}} & buffer_data[e]);
        end
        bimodal_enable = bimodal_enable | (buffer_drain[e] & buffer_macro[e][4]);
        bimodal_address = bimodal_address | ({8{buffer_drain[e] & buffer_macro[e][4]}} & buffer_index[e]);
        bimodal_update = bimodal_update | ({128{buffer_drain[e] & buffer_macro[e][4]}} & buffer_data[e]);
      end
      way_write = way_enable;
      global_write = global_enable;
      bimodal_write = bimodal_enable;
    end else if (grant_read) begin
      way_enable = '1;
      for (int m = 0; m < 4; m++) begin
        way_address[m] = job_set;
        global_address[m] = job_global_index[12:5];
        global_enable[m] = job_global_macro == 2'(m);
      end
      bimodal_enable = 1'b1;
      bimodal_address = job_bimodal_row;
    end
  end

  // skip reads of buffered rows
  logic [3:0] way_buffered;
  logic       bimodal_buffered;
  logic       global_buffered;
  logic       rows_buffered;

  always_comb begin
    way_buffered = '0;
    bimodal_buffered = 1'b0;
    global_buffered = 1'b0;
    for (int e = 0; e < WriteBufferDepth; e++) begin
      if (buffer_valid[e] && !buffer_drain[e]) begin
        for (int w = 0; w < 4; w++) begin
          if (buffer_group[e] == 4'(w) && buffer_index[e] == job_set) begin
            way_buffered[w] = 1'b1;
          end
        end
        if (buffer_group[e] == GroupBimodal && buffer_index[e] == job_bimodal_row) begin
          bimodal_buffered = 1'b1;
        end
        if (buffer_group[e] == GroupGlobal + {2'b00, job_global_macro}
            && buffer_index[e] == job_global_index[12:5]) begin
          global_buffered = 1'b1;
        end
      end
    end

    case (job_kind)
      JobHint: rows_buffered = &way_buffered;
      JobTrain: rows_buffered = &way_buffered && (job_class != ClassDynamic || (bimodal_buffered && global_buffered));
      JobWalk: rows_buffered = &way_buffered && global_buffered;
      default: rows_buffered = way_buffered[least_way] && global_buffered;
    endcase
  end

  // lookup stage: rows seen through the write buffer
  logic [3:0][127:0] way_row;
  logic [127:0]      bimodal_row;
  logic [127:0]      global_row;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      way_row[w] = way_data[w];
    end
    bimodal_row = bimodal_data;
    global_row = global_data[job_global_macro];
    for (int e = 0; e < WriteBufferDepth; e++) begin
      if (buffer_valid[e]) begin
        for (int w = 0; w < 4; w++) begin
          if (buffer_group[e] == 4'(w) && buffer_index[e] == job_set) begin
            way_row[w] = buffer_data[e];
          end
        end
        if (buffer_group[e] == GroupBimodal && buffer_index[e] == job_bimodal_row) begin
          bimodal_row = buffer_data[e];
        end
        if (buffer_group[e] == GroupGlobal + {2'b00, job_global_macro}
            && buffer_index[e] == job_global_index[12:5]) begin
          global_row = buffer_data[e];
        end
      end
    end
  end

  // Find the way of the branch, else the way to fill. Real and virtual entries never match each other, and bit 18
  // of the low word (the top bit of spare_low) tells them apart.
  logic [3:0] match_any;
  logic [3:0] match_hit;
  logic       lookup_hit;
  logic [1:0] hit_way;
  logic [1:0] any_way;
  logic [1:0] victim_way;
  logic [1:0] chosen_way;

  logic [3:0][1:0] way_use;
  logic [3:0]      target_equal;
  logic [3:0]      target_zero;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      buffer_entry_t entry;
      entry = buffer_entry_t'(way_row[w]);
      match_any[w] = entry.valid && entry.tag == job_tag && entry.slot == job_slot
                  && entry.spare_low[18] == job_virtual;
      match_hit[w] = match_any[w] && (job_kind != JobWalk || is_indirect(entry.branch_class));
      way_use[w] = entry.use_count;
      target_equal[w] = entry.target == job_target;
      target_zero[w] = entry.target == '0;
    end
  end

  always_comb begin
    logic [1:0] lowest_use;

    lookup_hit = |match_hit;
    hit_way = '0;
    any_way = '0;
    for (int w = 3; w >= 0; w--) begin
      if (match_hit[w]) begin
        hit_way = 2'(w);
      end
      if (match_any[w]) begin
        any_way = 2'(w);
      end
    end

    victim_way = '0;
    lowest_use = way_use[0];
    for (int w = 1; w < 4; w++) begin
      if (way_use[w] < lowest_use) begin
        victim_way = 2'(w);
        lowest_use = way_use[w];
      end
    end

    if (job_kind == JobFinal) begin
      chosen_way = least_way;
    end else if (lookup_hit) begin
      chosen_way = hit_way;
    end else if (|match_any) begin
      chosen_way = any_way;
    end else begin
      chosen_way = victim_way;
    end
  end

  // positions of the job's counters in their rows
  logic [6:0] bimodal_position;
  logic [6:0] global_position;

  assign bimodal_position = {job_bimodal_field, job_slot, 1'b0};
  assign global_position = {job_global_index[2:0], job_slot, 1'b0};

  logic [1:0]   modify_way;
  logic         modify_hit;
  logic [127:0] modify_row;
  logic [127:0] modify_bimodal;
  logic [127:0] modify_global;
  logic [1:0]   bimodal_counter;
  logic [1:0]   global_counter;
  logic         modify_target_equal;
  logic         modify_target_zero;

  always_ff @(posedge clk) begin
    if (job_valid && job_phase == PhaseLookup) begin
      modify_way <= chosen_way;
      modify_hit <= lookup_hit;
      modify_row <= way_row[chosen_way];
      modify_bimodal <= bimodal_row;
      modify_global <= global_row;
      bimodal_counter <= bimodal_row[bimodal_position +: 2];
      global_counter <= global_row[global_position +: 2];
      modify_target_equal <= target_equal[chosen_way];
      modify_target_zero <= target_zero[chosen_way];
    end
  end

  // modify stage: new rows of the job
  buffer_entry_t old_entry;
  buffer_entry_t new_entry;
  logic          entry_write;
  logic [127:0]  new_bimodal;
  logic          bimodal_change;
  logic [127:0]  new_global;
  logic          global_change;
  logic          job_done;
  logic          next_final;

  assign old_entry = buffer_entry_t'(modify_row);

  always_comb begin
    buffer_entry_t fresh;
    logic          predicted;
    logic          right;
    logic          dynamic;
    logic          bimodal_right;
    logic          global_right;
    logic          target_match;
    logic          target_kept;
    logic          use_up;
    logic          chooser_set;
    logic [1:0]    new_global_counter;
    logic [1:0]    new_bimodal_counter;
    logic [45:0]   stored_target;

    stored_target = job_class == ClassReturn ? '0 : job_target;
    fresh = '0;
    fresh.valid = 1'b1;
    fresh.tag = job_tag;
    fresh.slot = job_slot;
    fresh.branch_class = job_class;
    fresh.use_count = 2'd1;
    fresh.target = stored_target;
    fresh.spare_low[18] = job_virtual;

    predicted = job_checkpoint.taken && job_checkpoint.exit_slot == job_slot;
    right = predicted == job_taken;
    dynamic = job_class == ClassDynamic;
    bimodal_right = bimodal_counter[1] == job_taken;
    global_right = global_counter[1] == job_taken;
    target_match = modify_target_equal;
    target_kept = job_class == ClassReturn ? modify_target_zero : modify_target_equal;
    use_up = right && old_entry.use_count != 2'd3;
    chooser_set = dynamic && bimodal_right != global_right;

    new_entry = old_entry;
    entry_write = 1'b0;
    new_bimodal_counter = bimodal_counter;
    new_global_counter = global_counter;
    job_done = 1'b1;
    next_final = 1'b0;

    case (job_kind)
      JobHint: begin
        if (modify_hit) begin
          new_entry.target = stored_target;
          new_entry.branch_class = job_class;
          entry_write = !target_kept || old_entry.branch_class != job_class;
        end else begin
          new_entry = fresh;
          entry_write = 1'b1;
        end
      end

      JobTrain: begin
        if (modify_hit) begin
          new_entry.branch_class = job_class;
          if (job_taken && job_class != ClassReturn) begin
            new_entry.target = job_target;
          end
          if (use_up) begin
            new_entry.use_count = old_entry.use_count + 2'd1;
          end
        end else begin
          new_entry = fresh;
        end
        if ((modify_hit || job_taken) && chooser_set) begin
          new_entry.chooser = global_right;
        end
        if (modify_hit) begin
          entry_write = (job_taken && job_class != ClassReturn && !target_match) || use_up
                     || (chooser_set && old_entry.chooser != global_right) || old_entry.branch_class != job_class;
        end else begin
          entry_write = job_taken;
        end
        if (dynamic) begin
          new_bimodal_counter = counter_step(bimodal_counter, job_taken);
          new_global_counter = counter_step(global_counter, job_taken);
        end
      end

      JobWalk: begin
        if (!modify_hit) begin
          new_entry = fresh;
          entry_write = 1'b1;
          new_global_counter = 2'd2;
        end else begin
          new_global_counter = counter_step(global_counter, target_match);
          if (target_match) begin
            if (old_entry.use_count != 2'd3) begin
              new_entry.use_count = old_entry.use_count + 2'd1;
              entry_write = 1'b1;
            end
          end else begin
            job_done = 1'b0;
            next_final = job_step == 2'd3;
          end
        end
      end

      default: begin
        new_entry.target = job_target;
        entry_write = 1'b1;
        new_global_counter = 2'd2;
      end
    endcase

    // Merge by mask, because a variable part-select write comes out of Yosys
    // as a negative-offset select that Verilator wraps
    new_bimodal = (modify_bimodal & ~(128'h3 << bimodal_position)) | (128'(new_bimodal_counter) << bimodal_position);
    bimodal_change = new_bimodal_counter != bimodal_counter;
    new_global = (modify_global & ~(128'h3 << global_position)) | (128'(new_global_counter) << global_position);
    global_change = new_global_counter != global_counter;
  end

  // merge the job's rows into the buffer, oldest write first
  logic                        modify_active;
  logic [2:0]                  write_wanted;
  logic [3:0]                  write_group [3];
  logic [7:0]                  write_index [3];
  logic [127:0]                write_data [3];
  logic [WriteBufferDepth-1:0] next_valid;
  logic [3:0]                  next_group [WriteBufferDepth];
  logic [7:0]                  next_index [WriteBufferDepth];
  logic [127:0]                next_data [WriteBufferDepth];
  logic [WriteBufferDepth-1:0] next_older [WriteBufferDepth];
  logic [2:0]                  drops;
  logic                        hint_stall;

  assign modify_active = job_valid && job_phase == PhaseModify;
  assign write_wanted = {global_change, bimodal_change, entry_write} & {3{modify_active}};
  assign write_group[0] = {2'b00, modify_way};
  assign write_index[0] = job_set;
  assign write_data[0] = new_entry;
  assign write_group[1] = GroupBimodal;
  assign write_index[1] = job_bimodal_row;
  assign write_data[1] = new_bimodal;
  assign write_group[2] = GroupGlobal + {2'b00, job_global_macro};
  assign write_index[2] = job_global_index[12:5];
  assign write_data[2] = new_global;

  always_comb begin
    logic [WriteBufferDepth-1:0] occupied;

    for (int e = 0; e < WriteBufferDepth; e++) begin
      next_valid[e] = buffer_valid[e] && !buffer_drain[e];
      next_group[e] = buffer_group[e];
      next_index[e] = buffer_index[e];
      next_data[e] = buffer_data[e];
      next_older[e] = buffer_older[e];
    end
    occupied = buffer_valid;
    drops = '0;
    hint_stall = 1'b0;

    for (int r = 0; r < 3; r++) begin
      logic merged;
      logic placed;
      merged = 1'b0;
      placed = 1'b0;
      if (write_wanted[r]) begin
        for (int e = 0; e < WriteBufferDepth; e++) begin
          if (buffer_valid[e] && buffer_group[e] == write_group[r] && buffer_index[e] == write_index[r]) begin
            next_valid[e] = 1'b1;
            next_data[e] = write_data[r];
            merged = 1'b1;
          end
        end
        for (int e = 0; e < WriteBufferDepth; e++) begin
          if (!merged && !placed && !occupied[e]) begin
            next_valid[e] = 1'b1;
            next_group[e] = write_group[r];
            next_index[e] = write_index[r];
            next_data[e] = write_data[r];
            for (int o = 0; o < WriteBufferDepth; o++) begin
              next_older[o][e] = occupied[o];
              next_older[e][o] = 1'b0;
            end
            occupied[e] = 1'b1;
            placed = 1'b1;
          end
        end
        if (!merged && !placed) begin
          if (job_kind == JobHint) begin
            hint_stall = 1'b1;
          end else begin
            drops = drops + 3'd1;
          end
        end
      end
    end

    if (hint_stall) begin
      for (int e = 0; e < WriteBufferDepth; e++) begin
        next_valid[e] = buffer_valid[e] && !buffer_drain[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_tables) begin
      buffer_valid <= '0;
    end else begin
      buffer_valid <= next_valid;
    end
  end

  // oldest valid entry of each group and the macro it goes to, for the next write cycle
  logic [WriteBufferDepth-1:0] next_first;

  always_comb begin
    for (int e = 0; e < WriteBufferDepth; e++) begin
      next_first[e] = next_valid[e];
      for (int o = 0; o < WriteBufferDepth; o++) begin
        if (o != e && next_valid[o] && next_older[o][e] && next_group[o] == next_group[e]) begin
          next_first[e] = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset || flush_tables) begin
      buffer_first <= '0;
    end else begin
      buffer_first <= next_first;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < WriteBufferDepth; e++) begin
      buffer_macro[e] <= 9'b1 << next_group[e];
      buffer_group[e] <= next_group[e];
      buffer_index[e] <= next_index[e];
      buffer_data[e] <= next_data[e];
      buffer_older[e] <= next_older[e];
    end
  end

  // start a job: the older of hint and retire first
  logic start_hint;
  logic start_train;

  assign start_hint = !job_valid && !sweep_busy && !flush_tables && hint_pending && hint_first;
  assign start_train = !job_valid && !sweep_busy && !flush_tables && train_valid && !start_hint;
  assign hint_take = start_hint;
  assign train_take = start_train;

  assign register_train = start_train && train_live && train_class == ClassDynamic;
  assign register_train_address = train_address;
  assign register_train_taken = train_taken;

  logic next_job_valid;
  logic [1:0] next_job_phase;

  always_comb begin
    next_job_valid = job_valid;
    next_job_phase = job_phase;
    if (start_hint || (start_train && train_live)) begin
      next_job_valid = 1'b1;
      next_job_phase = PhaseRead;
    end else if (job_valid) begin
      case (job_phase)
        PhaseRead: next_job_phase = grant_read || rows_buffered ? PhaseLookup : PhaseRead;
        PhaseLookup: next_job_phase = PhaseModify;
        default: begin
          if (hint_stall) begin
            next_job_phase = PhaseModify;
          end else if (job_done) begin
            next_job_valid = 1'b0;
          end else begin
            next_job_phase = PhaseRead;
          end
        end
      endcase
    end
    if (flush_tables) begin
      next_job_valid = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      job_valid <= 1'b0;
      job_phase <= PhaseRead;
    end else begin
      job_valid <= next_job_valid;
      job_phase <= next_job_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (start_hint) begin
      job_kind <= JobHint;
      job_address <= hint_address;
      job_target <= hint_target;
      job_class <= hint_class;
      job_taken <= 1'b1;
      job_checkpoint <= '0;
      job_step <= '0;
    end else if (start_train) begin
      job_kind <= is_indirect(train_class) ? JobWalk : JobTrain;
      job_address <= train_address;
      job_target <= train_target;
      job_class <= train_class;
      job_taken <= train_taken;
      job_checkpoint <= train_checkpoint;
      job_step <= '0;
      least_valid <= 1'b0;
    end else if (modify_active && !hint_stall && !job_done) begin
      if (next_final) begin
        job_kind <= JobFinal;
      end
      job_step <= job_step + 2'd1;
      if (!least_valid || old_entry.use_count < least_use) begin
        least_valid <= 1'b1;
        least_use <= old_entry.use_count;
        least_way <= modify_way;
        least_step <= job_step;
      end
    end
  end

  // Register the rows of each step as the job starts or steps, so no lookup waits for the hash.
  logic step_up;
  logic least_take;
  logic [12:0] start_global_index;
  checkpoint_t start_checkpoint;

  assign step_up = modify_active && job_kind == JobWalk && modify_hit && !modify_target_equal;
  assign least_take = !least_valid || old_entry.use_count < least_use;

  // number of the next step, which is the least-used one after the last
  always_comb begin
    if (job_step != 2'd3) begin
      step_number = job_step + 2'd1;
    end else if (least_take) begin
      step_number = job_step;
    end else begin
      step_number = least_step;
    end
  end

  assign virtual_block = job_address[47:5] ^ hash_value(step_number);
  assign shifted_history = job_checkpoint.history << step_number;

  assign start_checkpoint = checkpoint_t'(train_checkpoint);

  always_comb begin
    if (start_hint) begin
      start_global_index = hint_address[17:5];
    end else if (is_indirect(train_class)) begin
      start_global_index = train_address[17:5] ^ start_checkpoint.history[12:0];
    end else begin
      start_global_index = start_checkpoint.global_index;
    end
  end

  always_ff @(posedge clk) begin
    if (start_hint) begin
      job_set <= hint_address[12:5];
      job_tag <= hint_address[47:13];
      job_virtual <= 1'b0;
    end else if (start_train) begin
      job_set <= train_address[12:5];
      job_tag <= train_address[47:13];
      job_virtual <= 1'b0;
    end else if (step_up) begin
      job_set <= virtual_block[7:0];
      job_tag <= virtual_block[42:8];
      job_virtual <= step_number != 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (start_hint || start_train) begin
      job_global_index <= start_global_index;
    end else if (step_up) begin
      job_global_index <= virtual_block[12:0] ^ shifted_history[12:0];
    end
  end

  // grant of the next cycle
  logic [2:0] next_pending;
  logic       next_reading;

  always_comb begin
    next_pending = '0;
    for (int e = 0; e < WriteBufferDepth; e++) begin
      next_pending = next_pending + 3'(next_valid[e]);
    end
    next_reading = next_job_valid && next_job_phase == PhaseRead;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_read <= 1'b0;
      grant_write <= 1'b0;
    end else if (sweep_next || redirect_near) begin
      grant_read <= 1'b0;
      grant_write <= 1'b0;
    end else if (next_pending == 3'(WriteBufferDepth)) begin
      grant_read <= 1'b0;
      grant_write <= 1'b1;
    end else if (next_reading && !(request_full && next_pending != 3'd0)) begin
      grant_read <= 1'b1;
      grant_write <= 1'b0;
    end else begin
      grant_read <= 1'b0;
      grant_write <= next_pending != 3'd0;
    end
  end

  // report drops one a cycle
  // Both sums for a retire drop are formed ahead, because the drop flag comes late from the retire pins.
  logic [2:0] drop_backlog;
  logic [2:0] drop_sum;
  logic [2:0] drop_sum_retire;
  logic [2:0] drop_left;
  logic [2:0] drop_left_retire;

  assign drop_sum = drop_backlog + drops;
  assign drop_sum_retire = drop_sum + 3'd1;
  assign drop_left = drop_sum - 3'(drop_sum != 3'd0);
  assign drop_left_retire = drop_sum_retire - 3'(drop_sum_retire != 3'd0);
  assign write_dropped = retire_dropped ? drop_sum_retire != 3'd0 : drop_sum != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop_backlog <= '0;
    end else begin
      drop_backlog <= retire_dropped ? drop_left_retire : drop_left;
    end
  end

  assign buffer_room = next_pending != 3'(WriteBufferDepth);

  // root gate enable terms
  // A dropped retire needs a retire at the pins and a training head needs a queued entry, and the queue's own
  // term covers both, so neither is repeated here.
  assign update_busy = sweep_busy || flush_tables || job_valid || grant_active || buffer_valid != '0
                    || drop_backlog != 3'd0 || hint_pending;
  assign table_busy = sweep_busy || grant_active || (job_valid && job_phase == PhaseLookup);

endmodule
