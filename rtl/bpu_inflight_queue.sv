// In-flight queue, checkpoints and retire queue

module bpu_inflight_queue
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        clk_predict,
  input  logic        clk_update,
  input  logic        reset,
  input  logic        sweep_busy,
  input  logic        sweep_start,

  // back-end pins
  input  logic        be_redirect_valid,
  input  logic [5:0]  be_redirect_id,
  input  logic [47:0] be_redirect_addr,
  input  logic        be_redirect_branch,
  input  logic [2:0]  be_redirect_slot,
  input  logic        be_redirect_taken,
  input  logic [2:0]  be_redirect_class,
  input  logic        be_retire_valid,
  input  logic [5:0]  be_retire_id,
  input  logic        be_retire_branch,
  input  logic [47:0] be_retire_addr,
  input  logic        be_retire_taken,
  input  logic [47:0] be_retire_target,
  input  logic [2:0]  be_retire_class,
  input  logic        be_retire_last,

  // issue of the block in F1 and its checkpoint
  input  logic        advance,
  input  logic [15:0] issue_history,
  input  logic [4:0]  issue_pointer,
  input  logic        issue_top_valid,
  input  logic [1:0]  issue_action,
  input  logic [1:0]  issue_source,
  input  logic [1:0]  issue_counter,
  input  logic        issue_taken,
  input  logic [2:0]  issue_slot,
  input  logic [12:0] issue_global_index,
  output logic [5:0]  issue_id,
  output logic [2:0]  epoch,
  output logic        ids_available,
  output logic        ids_plenty,
  output logic [6:0]  ids_in_use,

  // patch of the last checkpoint after an indirect search
  input  logic        patch_valid,
  input  logic [1:0]  patch_source,
  input  logic [1:0]  patch_try,
  input  logic [1:0]  patch_counter,

  // redirect taken in this cycle and its repair
  output logic        redirect_valid,
  output logic [47:2] redirect_address,
  output logic [15:0] redirect_history,
  output logic        stack_restore,
  output logic [4:0]  stack_pointer,
  output logic        stack_clear,

  // head of the retire queue to the update path
  output logic        train_valid,
  output logic        train_live,
  input  logic        train_take,
  output logic [47:2] train_address,
  output logic        train_taken,
  output logic [47:2] train_target,
  output logic [2:0]  train_class,
  output logic [63:0] train_checkpoint,
  output logic [2:0]  train_count,
  output logic        train_arriving,

  // events and gate enables
  output logic        dead_redirect,
  output logic        dead_retire,
  output logic        retire_dropped,
  output logic        predict_busy,
  output logic        update_busy
);

  logic [5:0] head;
  logic [5:0] tail;

  // identifier in use between a head pointer and an in-use count
  function automatic logic live_id(input logic [5:0] id, input logic [5:0] first, input logic [6:0] count);
    logic [5:0] distance;
    distance = id - first;
    return {1'b0, distance} < count;
  endfunction

  // Test identifiers from the pins against head and tail, which is shorter than the subtraction.
  function automatic logic in_use(input logic [5:0] id, input logic [5:0] first, input logic [5:0] last,
                                  input logic [6:0] count);
    logic above;
    logic below;
    above = id >= first;
    below = id < last;
    if (count[6]) begin
      return 1'b1;
    end else if (first <= last) begin
      return above && below;
    end else begin
      return above || below;
    end
  endfunction

  // capture the redirect with its liveness on arrival
  logic        capture_redirect;
  logic [5:0]  capture_redirect_id;
  logic        capture_redirect_branch;
  logic [2:0]  capture_redirect_slot;
  logic        capture_redirect_taken;
  logic [2:0]  capture_redirect_class;
  logic        capture_redirect_live;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_redirect <= 1'b0;
    end else begin
      capture_redirect <= be_redirect_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (be_redirect_valid) begin
      capture_redirect_id <= be_redirect_id;
      redirect_address <= be_redirect_addr[47:2];
      capture_redirect_branch <= be_redirect_branch;
      capture_redirect_slot <= be_redirect_slot;
      capture_redirect_taken <= be_redirect_taken;
      capture_redirect_class <= be_redirect_class;
      capture_redirect_live <= in_use(be_redirect_id, head, tail, ids_in_use);
    end
  end

  // Clock the checkpoint macro ungated, because its read enable comes straight from the pin.
  logic        checkpoint_pending;
  logic [5:0]  checkpoint_id;
  checkpoint_t checkpoint_data;
  logic        checkpoint_write;
  logic        read_enable;
  logic [5:0]  read_id;
  logic [63:0] read_data;
  logic        retire_read;

  // Drop a write to the row a redirect reads at the same edge. Only a block issued in that cycle loses it.
  assign checkpoint_write = checkpoint_pending && !(be_redirect_valid && be_redirect_id == checkpoint_id);
  assign read_enable = be_redirect_valid || retire_read;

  bpu_regfile_64x64 u_checkpoints (
    .clk        (clk),
    .read       (read_enable),
    .read_addr  (read_id),
    .read_data  (read_data),
    .write      (checkpoint_write),
    .write_addr (checkpoint_id),
    .write_data (checkpoint_data)
  );

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(read_enable && checkpoint_write && read_id == checkpoint_id))
        else $error("checkpoint read and write of identifier %0d on one edge", read_id);
    end
  end

  always_ff @(posedge clk_predict) begin
    if (reset) begin
      checkpoint_pending <= 1'b0;
    end else begin
      checkpoint_pending <= advance || patch_valid;
    end
  end

  always_ff @(posedge clk_predict) begin
    if (advance) begin
      checkpoint_id <= tail;
      checkpoint_data.spare <= '0;
      checkpoint_data.global_index <= issue_global_index;
      checkpoint_data.exit_slot <= issue_slot;
      checkpoint_data.taken <= issue_taken;
      checkpoint_data.counter <= issue_counter;
      checkpoint_data.try_number <= 2'd0;
      checkpoint_data.source <= issue_source;
      checkpoint_data.action <= issue_action;
      checkpoint_data.top_valid <= issue_top_valid;
      checkpoint_data.pointer <= issue_pointer;
      checkpoint_data.history <= issue_history;
    end else if (patch_valid) begin
      checkpoint_data.source <= patch_source;
      checkpoint_data.try_number <= patch_try;
      checkpoint_data.counter <= patch_counter;
    end
  end

  // repair from the checkpoint read at the capture edge
  checkpoint_t redirect_checkpoint;
  logic        redirect_live;
  logic        resolved_exit;
  logic [4:0]  pointer_after;

  assign redirect_valid = capture_redirect;
  assign redirect_checkpoint = checkpoint_t'(read_data);
  assign redirect_live = capture_redirect_live && live_id(capture_redirect_id, head, ids_in_use);

  always_comb begin
    if (!redirect_live) begin
      redirect_history = '0;
    end else if (capture_redirect_branch) begin
      redirect_history = {redirect_checkpoint.history[14:0], capture_redirect_taken};
    end else begin
      redirect_history = redirect_checkpoint.history;
    end
  end

  assign resolved_exit = capture_redirect_branch && redirect_checkpoint.taken
                      && capture_redirect_slot == redirect_checkpoint.exit_slot;

  always_comb begin
    case (redirect_checkpoint.action)
      ActionPush: pointer_after = redirect_checkpoint.pointer + 5'd1;
      ActionPop: pointer_after = redirect_checkpoint.pointer - 5'd1;
      default: pointer_after = redirect_checkpoint.pointer;
    endcase
    if (resolved_exit) begin
      stack_pointer = pointer_after;
    end else if (capture_redirect_branch && capture_redirect_taken && capture_redirect_class == ClassReturn) begin
      stack_pointer = redirect_checkpoint.pointer - 5'd1;
    end else begin
      stack_pointer = redirect_checkpoint.pointer;
    end
  end

  assign stack_restore = redirect_valid && redirect_live;
  assign stack_clear = redirect_valid && !redirect_live;
  assign dead_redirect = stack_clear;

  // pointers after the repair
  logic [5:0] repaired_head;
  logic [6:0] repaired_in_use;

  always_comb begin
    repaired_head = head;
    repaired_in_use = ids_in_use;
    if (redirect_valid && redirect_live) begin
      repaired_in_use = {1'b0, capture_redirect_id - head} + 7'd1;
    end else if (redirect_valid) begin
      repaired_head = tail;
      repaired_in_use = '0;
    end
  end

  // retire queue, a ring of four slots from the head slot
  logic [2:0]  queue_count;
  logic [1:0]  queue_head;
  logic [5:0]  queue_id [RetireQueueDepth];
  logic        queue_last [RetireQueueDepth];
  logic        queue_train [RetireQueueDepth];
  logic [47:2] queue_address [RetireQueueDepth];
  logic        queue_taken [RetireQueueDepth];
  logic [47:2] queue_target [RetireQueueDepth];
  logic [2:0]  queue_class [RetireQueueDepth];
  logic        head_reading;
  logic        head_ready;
  logic [63:0] head_checkpoint;

  // identifiers a live redirect keeps, from its head to the named one
  function automatic logic kept(input logic [5:0] id, input logic [5:0] first, input logic [5:0] named);
    logic [5:0] distance;
    logic [5:0] limit;
    distance = id - first;
    limit = named - first;
    return distance <= limit;
  endfunction

  // entries a redirect keeps
  logic [2:0] kept_count;

  always_comb begin
    kept_count = queue_count;
    if (redirect_valid) begin
      for (int k = RetireQueueDepth - 1; k >= 0; k--) begin
        if (3'(k) < queue_count
            && !(redirect_live && kept(queue_id[2'(queue_head + 2'(k))], head, capture_redirect_id))) begin
          kept_count = 3'(k);
        end
      end
    end
  end

  // head fields
  logic [5:0] head_id;
  logic       head_last;
  logic       head_train;

  assign head_id = queue_id[queue_head];
  assign head_last = queue_last[queue_head];
  assign head_train = queue_train[queue_head];

  // head leave and push-out
  // The head stays during a repair cycle, so no liveness test sees repaired pointers.
  logic arrival_live;
  logic arrival_train;
  logic head_present;
  logic head_queued;
  logic head_data;
  logic head_leave;
  logic push_out;
  logic leave;
  logic kept_full;
  logic head_free;
  logic free_arriving;
  logic free_staying;
  logic free;
  logic [1:0] tail_slot;

  assign arrival_live = be_retire_valid && in_use(be_retire_id, head, tail, ids_in_use);
  assign arrival_train = be_retire_branch && !sweep_busy && !sweep_start;
  assign train_arriving = arrival_live && arrival_train;
  assign dead_retire = be_retire_valid && !in_use(be_retire_id, head, tail, ids_in_use);

  // Outside a repair cycle every queued entry is kept, so the head tests the registered count.
  assign head_present = kept_count != 3'd0;
  assign head_queued = queue_count != 3'd0;
  assign head_data = head_reading || head_ready;
  assign train_valid = !redirect_valid && head_queued && head_train && head_data;
  assign train_live = live_id(head_id, head, ids_in_use);
  assign head_leave = !redirect_valid && head_queued && (!head_train || (head_data && train_take));
  assign kept_full = kept_count == 3'(RetireQueueDepth);
  assign push_out = arrival_live && !head_leave && kept_full;
  assign leave = head_leave || push_out;
  assign retire_dropped = push_out && head_train;

  // free through the leaving head
  assign head_free = head_last && (redirect_valid || live_id(head_id, head, ids_in_use));
  assign free_arriving = head_free && (head_leave || kept_full);
  assign free_staying = head_free && head_leave;
  assign free = arrival_live ? free_arriving : free_staying;

  // Form the next queue state for both outcomes of an arrival, which is known late from the retire pins.
  logic       leave_arriving;
  logic [2:0] count_arriving;
  logic [2:0] count_staying;
  logic [1:0] first_arriving;
  logic [1:0] first_staying;

  assign leave_arriving = head_leave || kept_full;
  assign count_arriving = kept_count - 3'(leave_arriving) + 3'd1;
  assign count_staying = kept_count - 3'(head_leave);
  assign first_arriving = queue_head + 2'(leave_arriving);
  assign first_staying = queue_head + 2'(head_leave);
  assign tail_slot = queue_head + kept_count[1:0];

  // read the head checkpoint
  assign retire_read = head_present && head_train && !head_data && !be_redirect_valid && !sweep_start
                    && !(checkpoint_pending && checkpoint_id == head_id);
  assign read_id = be_redirect_valid ? be_redirect_id : head_id;

  assign train_address = queue_address[queue_head];
  assign train_taken = queue_taken[queue_head];
  assign train_target = queue_target[queue_head];
  assign train_class = queue_class[queue_head];
  assign train_checkpoint = head_reading ? read_data : head_checkpoint;

  // count queued training
  always_comb begin
    train_count = '0;
    for (int k = 0; k < RetireQueueDepth; k++) begin
      if (3'(k) < queue_count && queue_train[2'(queue_head + 2'(k))]) begin
        train_count = train_count + 3'd1;
      end
    end
  end

  // write the arrival into the tail slot
  // The retire queue captures the retire pins on the free clock, with fine gates from synthesis, so the update
  // root gate's enable needs no pin term.
  always_ff @(posedge clk) begin
    for (int k = 0; k < RetireQueueDepth; k++) begin
      if (be_retire_valid && tail_slot == 2'(k) && (kept_count != 3'(RetireQueueDepth) || leave)) begin
        queue_id[k] <= be_retire_id;
        queue_last[k] <= be_retire_last;
        queue_address[k] <= be_retire_addr[47:2];
        queue_taken[k] <= be_retire_taken;
        queue_target[k] <= be_retire_target[47:2];
        queue_class[k] <= be_retire_class;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_count <= '0;
      queue_head <= '0;
      head_reading <= 1'b0;
      head_ready <= 1'b0;
    end else begin
      queue_count <= arrival_live ? count_arriving : count_staying;
      queue_head <= arrival_live ? first_arriving : first_staying;

      head_reading <= retire_read && !leave;
      if (leave || !head_present || sweep_start) begin
        head_ready <= 1'b0;
      end else if (head_reading) begin
        head_ready <= 1'b1;
      end

      for (int k = 0; k < RetireQueueDepth; k++) begin
        if (sweep_start) begin
          queue_train[k] <= 1'b0;
        end else if (be_retire_valid && tail_slot == 2'(k) && (kept_count != 3'(RetireQueueDepth) || leave)) begin
          queue_train[k] <= arrival_train;
        end
      end
    end
  end

  // hold the head checkpoint
  always_ff @(posedge clk_update) begin
    if (head_reading) begin
      head_checkpoint <= read_data;
    end
  end

  logic [5:0] free_id;

  assign free_id = head_id;

  // identifier pointers and epoch
  // The head and count for both outcomes of an arrival are formed ahead, as for the retire queue.
  logic [6:0] free_count;
  logic [6:0] in_use_kept;
  logic [6:0] in_use_freed;
  logic [5:0] head_arriving;
  logic [5:0] head_staying;
  logic [6:0] in_use_arriving;
  logic [6:0] in_use_staying;

  assign free_count = {1'b0, free_id - repaired_head} + 7'd1;
  assign in_use_kept = repaired_in_use + 7'(advance);
  assign in_use_freed = in_use_kept - free_count;
  assign head_arriving = free_arriving ? free_id + 6'd1 : repaired_head;
  assign head_staying = free_staying ? free_id + 6'd1 : repaired_head;
  assign in_use_arriving = free_arriving ? in_use_freed : in_use_kept;
  assign in_use_staying = free_staying ? in_use_freed : in_use_kept;

  always_ff @(posedge clk_predict) begin
    if (reset) begin
      head <= '0;
      tail <= '0;
      ids_in_use <= '0;
      epoch <= '0;
    end else begin
      if (redirect_valid) begin
        epoch <= epoch + 3'd1;
      end

      if (redirect_valid && redirect_live) begin
        tail <= capture_redirect_id + 6'd1;
      end else if (advance) begin
        tail <= tail + 6'd1;
      end

      head <= arrival_live ? head_arriving : head_staying;
      ids_in_use <= arrival_live ? in_use_arriving : in_use_staying;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (ids_in_use[5:0] == tail - head)
        else $error("identifiers in use %0d do not match head %0d and tail %0d", ids_in_use, head, tail);
    end
  end

  assign issue_id = tail;
  assign ids_available = ids_in_use != 7'(InflightEntries);
  assign ids_plenty = ids_in_use <= 7'(InflightEntries - ReserveIds);

  // root gate enable terms
  // A free needs a queued head, so the registered count stands for it and the enable never waits for the retire
  // pins. Advance and patch are covered by the fetch side's enable term.
  assign predict_busy = redirect_valid || checkpoint_pending || queue_count != 3'd0;

  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!free_arriving || predict_busy)
        else $error("free of the queue head outside the predict enable");
    end
  end

  assign update_busy = redirect_valid || queue_count != 3'd0 || sweep_start;

endmodule
