// Dickite-BPU branch predictor and fetch-address generator

module bpu
  import bpu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // instruction cache
  output logic        ic_req_valid,
  input  logic        ic_req_ready,
  output logic [47:0] ic_req_addr,
  output logic [5:0]  ic_req_id,
  output logic [2:0]  ic_req_epoch,
  output logic        ic_req_taken,
  output logic [2:0]  ic_req_exit_slot,

  // decode hints
  input  logic        dec_hint_valid,
  output logic        dec_hint_ready,
  input  logic [47:0] dec_hint_addr,
  input  logic [47:0] dec_hint_target,
  input  logic [2:0]  dec_hint_class,

  // back-end redirect
  input  logic        be_redirect_valid,
  input  logic [5:0]  be_redirect_id,
  input  logic [47:0] be_redirect_addr,
  input  logic        be_redirect_branch,
  input  logic [2:0]  be_redirect_slot,
  input  logic        be_redirect_taken,
  input  logic [2:0]  be_redirect_class,

  // back-end retire
  input  logic        be_retire_valid,
  input  logic [5:0]  be_retire_id,
  input  logic        be_retire_branch,
  input  logic [47:0] be_retire_addr,
  input  logic        be_retire_taken,
  input  logic [47:0] be_retire_target,
  input  logic [2:0]  be_retire_class,
  input  logic        be_retire_last,

  // register port
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  output logic        reg_ack,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,

  // scan
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // chains are stitched after synthesis
  assign scan_out = '0;

  // resets
  logic core_reset;
  logic reg_reset;
  logic address_reset;

  bpu_reset_sync u_core_reset_sync (
    .clk           (clk),
    .reset_n_async (rst_n),
    .scan_en       (scan_en),
    .reset         (core_reset)
  );

  bpu_reset_sync u_reg_reset_sync (
    .clk           (reg_clk),
    .reset_n_async (reg_rst_n),
    .scan_en       (scan_en),
    .reset         (reg_reset)
  );

  // The reset address registers live on clk but belong to the register port
  bpu_reset_sync u_address_reset_sync (
    .clk           (clk),
    .reset_n_async (reg_rst_n),
    .scan_en       (scan_en),
    .reset         (address_reset)
  );

  // root clock gates
  logic clk_predict;
  logic clk_update;
  logic clk_table;
  logic predict_enable;
  logic update_enable;
  logic table_enable;

  bpu_clock_control u_clock_control (
    .clk            (clk),
    .scan_en        (scan_en),
    .core_reset     (core_reset),
    .predict_enable (predict_enable),
    .update_enable  (update_enable),
    .table_enable   (table_enable),
    .clk_predict    (clk_predict),
    .clk_update     (clk_update),
    .clk_table      (clk_table)
  );

  // registers
  logic [4:0]  control;
  logic        flush_target_registers;
  logic        flush_tables;
  logic        flush_history;
  logic [47:0] reset_address;
  logic        sweep_busy;
  logic [6:0]  ids_in_use;
  logic [7:0]  count_event;

  bpu_regs u_regs (
    .clk                    (clk),
    .core_reset             (core_reset),
    .address_reset          (address_reset),
    .reg_clk                (reg_clk),
    .reg_reset              (reg_reset),
    .reg_req                (reg_req),
    .reg_ack                (reg_ack),
    .reg_write              (reg_write),
    .reg_addr               (reg_addr),
    .reg_wdata              (reg_wdata),
    .reg_rdata              (reg_rdata),
    .control                (control),
    .flush_target_registers (flush_target_registers),
    .flush_tables           (flush_tables),
    .flush_history          (flush_history),
    .reset_address          (reset_address),
    .status_sweep           (sweep_busy),
    .status_ids_in_use      (ids_in_use),
    .count_event            (count_event)
  );

  logic tr_enable;
  logic tb_enable;
  logic direction_enable;
  logic ras_enable;
  logic indirect_enable;

  assign tr_enable = control[0];
  assign tb_enable = control[1];
  assign direction_enable = control[2];
  assign ras_enable = control[3];
  assign indirect_enable = control[4];

  // signals between the units
  logic [47:2]       fetch_address;
  logic [47:2]       match_address;
  logic [12:0]       fetch_global_index;
  logic              fetch_live;
  logic              fetch_has_data;
  logic              fetch_read;
  logic [7:0]        read_set;
  logic [7:0]        read_bimodal_row;
  logic [7:0]        read_global_row;
  logic              allowed;
  logic              advance;
  logic              resteer;
  logic              f2_valid;
  logic              f2_tries;
  logic [47:2]       f2_final_target;
  logic [47:2]       f2_address;
  logic [2:0]        f2_slot;
  logic [15:0]       f2_history;
  logic              fetch_busy;

  logic              choice_taken;
  logic [2:0]        choice_slot;
  logic [47:2]       choice_target;
  logic              choice_stack;
  logic [5:0]        choice_select;
  logic [5:0][17:5]  slot_row_index;
  logic [5:0]        tr_held;
  logic [5:0]        tr_vote;
  logic [5:0][2:0]   tr_class;
  logic [5:0][1:0]   tr_counter;
  logic [5:0]        tr_target_select;
  logic [TargetEntries-1:0] tr_target_entries;
  logic [TargetEntries-1:0] f2_entries;
  logic [47:2]       f2_register_target;
  logic [3:0]        f2_ways;
  logic [47:2]       f2_way_target;
  logic [47:2]       fetch_successor;

  logic              final_taken;
  logic [2:0]        final_slot;
  logic [3:0]        final_ways;
  logic              final_stack;
  logic              final_tries;
  logic              final_push;
  logic              final_pop;
  logic [1:0]        final_source;
  logic [1:0]        final_counter;
  logic              try_hit;
  logic [47:2]       try_target;
  logic [1:0]        try_counter;

  logic [5:0][1:0]   bimodal_counter;
  logic [5:0][1:0]   global_counter;
  logic [15:0]       history;

  logic [47:2]       stack_top;
  logic              stack_top_valid;
  logic [4:0]        stack_pointer_now;
  logic              stack_valid;
  logic              stack_push;
  logic              stack_pop;
  logic [1:0]        stack_action;
  logic [47:2]       return_address;

  logic              try_read;
  logic [47:2]       try_address;
  logic [12:0]       try_global_index;
  logic              try_load;
  logic [47:2]       load_target;
  logic              tries_active;
  logic              search_cycle;
  logic              patch_valid;
  logic [1:0]        patch_source;
  logic [1:0]        patch_try;
  logic [1:0]        patch_counter;

  logic [5:0]        issue_id;
  logic [2:0]        epoch;
  logic              ids_available;
  logic              ids_plenty;
  logic              redirect_valid;
  logic [47:2]       redirect_address;
  logic [15:0]       redirect_history;
  logic              stack_restore;
  logic [4:0]        stack_restore_pointer;
  logic              stack_clear;
  logic              train_valid;
  logic              train_live;
  logic              train_take;
  logic [47:2]       train_address;
  logic              train_taken;
  logic [47:2]       train_target;
  logic [2:0]        train_class;
  logic [63:0]       train_checkpoint;
  logic [2:0]        train_count;
  logic              train_arriving;
  logic              dead_redirect;
  logic              dead_retire;
  logic              retire_dropped;
  logic              queue_predict_busy;
  logic              queue_update_busy;

  logic              sweep_next;
  logic              grant_active;
  logic [3:0]        way_enable;
  logic [3:0]        way_write;
  logic [3:0][7:0]   way_address;
  logic [3:0][127:0] way_update;
  logic [3:0][127:0] way_data;
  logic              bimodal_enable;
  logic              bimodal_write;
  logic [7:0]        bimodal_address;
  logic [127:0]      bimodal_update;
  logic [127:0]      bimodal_data;
  logic [3:0]        global_enable;
  logic [3:0]        global_write;
  logic [3:0][7:0]   global_address;
  logic [3:0][127:0] global_update;
  logic [3:0][127:0] global_data;
  logic              register_train;
  logic [47:2]       register_train_address;
  logic              register_train_taken;
  logic              write_dropped;
  logic              buffer_room;
  logic              engine_update_busy;
  logic              engine_table_busy;

  logic              hint_register_write;
  logic              hint_register_done;
  logic              prefill_pending;
  logic              prefill_first;
  logic              prefill_take;
  logic [47:2]       hint_address;
  logic [47:2]       hint_target;
  logic [2:0]        hint_class;
  logic              hint_accepted;
  logic              hint_ready;

  logic              request_full;
  logic              request_valid;
  logic [58:0]       request_data;

  // target registers and the resteer loop
  assign stack_valid = stack_top_valid && ras_enable;

  bpu_target_registers u_target_registers (
    .clk              (clk_predict),
    .reset            (core_reset),
    .enable           (tr_enable),
    .flush            (flush_target_registers),
    .fetch_address    (match_address),
    .stack_valid      (stack_valid),
    .stack_top        (stack_top),
    .choice_taken     (choice_taken),
    .choice_slot      (choice_slot),
    .choice_target    (choice_target),
    .choice_stack     (choice_stack),
    .choice_select    (choice_select),
    .slot_row_index   (slot_row_index),
    .slot_held        (tr_held),
    .slot_vote        (tr_vote),
    .slot_class       (tr_class),
    .slot_counter     (tr_counter),
    .target_select    (tr_target_select),
    .target_entries   (tr_target_entries),
    .f2_entries       (f2_entries),
    .f2_target        (f2_register_target),
    .hint_write       (hint_register_write),
    .hint_address     (hint_address),
    .hint_target      (hint_target),
    .hint_class       (hint_class),
    .hint_done        (hint_register_done),
    .train            (register_train),
    .train_address    (register_train_address),
    .train_taken      (register_train_taken)
  );

  bpu_next_address u_next_address (
    .clk                (clk_predict),
    .reset              (core_reset),
    .grant_active       (grant_active),
    .request_full       (request_full),
    .ids_available      (ids_available),
    .ids_plenty         (ids_plenty),
    .sweep_busy         (sweep_busy),
    .sweep_start        (flush_tables),
    .choice_taken       (choice_taken),
    .choice_slot        (choice_slot),
    .choice_target      (choice_target),
    .choice_stack       (choice_stack),
    .choice_select      (choice_select),
    .slot_row_index     (slot_row_index),
    .final_taken        (final_taken),
    .final_slot         (final_slot),
    .final_ways         (final_ways),
    .final_entries      (tr_target_entries),
    .final_stack        (final_stack),
    .stack_top          (stack_top),
    .final_tries        (final_tries),
    .f2_ways            (f2_ways),
    .f2_entries         (f2_entries),
    .f2_way_target      (f2_way_target),
    .f2_register_target (f2_register_target),
    .history            (history),
    .redirect_valid     (redirect_valid),
    .redirect_address   (redirect_address),
    .redirect_history   (redirect_history),
    .reset_address      (reset_address[47:2]),
    .try_read           (try_read),
    .try_address        (try_address),
    .try_global_index   (try_global_index),
    .try_load           (try_load),
    .try_target         (load_target),
    .tries_active       (tries_active),
    .fetch_address      (fetch_address),
    .match_address      (match_address),
    .fetch_global_index (fetch_global_index),
    .fetch_live         (fetch_live),
    .fetch_has_data     (fetch_has_data),
    .fetch_read         (fetch_read),
    .read_set           (read_set),
    .read_bimodal_row   (read_bimodal_row),
    .read_global_row    (read_global_row),
    .allowed            (allowed),
    .advance            (advance),
    .resteer            (resteer),
    .f2_valid           (f2_valid),
    .f2_tries           (f2_tries),
    .f2_final_target    (f2_final_target),
    .f2_address         (f2_address),
    .f2_slot            (f2_slot),
    .f2_history         (f2_history),
    .fetch_successor    (fetch_successor),
    .fetch_busy         (fetch_busy)
  );

  // tables
  bpu_target_buffer u_target_buffer (
    .clk_table          (clk_table),
    .reset              (core_reset),
    .tb_enable          (tb_enable),
    .direction_enable   (direction_enable),
    .indirect_enable    (indirect_enable),
    .fetch_read         (fetch_read),
    .read_set           (read_set),
    .fetch_address      (fetch_address),
    .fetch_live         (fetch_live),
    .fetch_has_data     (fetch_has_data),
    .update_enable      (way_enable),
    .update_write       (way_write),
    .update_address     (way_address),
    .update_data        (way_update),
    .way_data           (way_data),
    .tr_held            (tr_held),
    .tr_vote            (tr_vote),
    .tr_class           (tr_class),
    .tr_counter         (tr_counter),
    .tr_target_select   (tr_target_select),
    .bimodal_counter    (bimodal_counter),
    .global_counter     (global_counter),
    .stack_valid        (stack_valid),
    .final_taken        (final_taken),
    .final_slot         (final_slot),
    .final_ways         (final_ways),
    .final_stack        (final_stack),
    .final_tries        (final_tries),
    .final_push         (final_push),
    .final_pop          (final_pop),
    .final_source       (final_source),
    .final_counter      (final_counter),
    .f2_ways            (f2_ways),
    .f2_way_target      (f2_way_target),
    .try_slot           (f2_slot),
    .try_hit            (try_hit),
    .try_target         (try_target),
    .try_counter        (try_counter)
  );

  bpu_direction u_direction (
    .clk_table        (clk_table),
    .clk_predict      (clk_predict),
    .reset            (core_reset),
    .fetch_read       (fetch_read),
    .read_bimodal_row (read_bimodal_row),
    .read_global_row  (read_global_row),
    .bimodal_field    (fetch_address[7:5]),
    .global_field     (fetch_global_index[4:0]),
    .fetch_live       (fetch_live),
    .bimodal_enable   (bimodal_enable),
    .bimodal_write    (bimodal_write),
    .bimodal_address  (bimodal_address),
    .bimodal_update   (bimodal_update),
    .global_enable    (global_enable),
    .global_write     (global_write),
    .global_address   (global_address),
    .global_update    (global_update),
    .bimodal_data     (bimodal_data),
    .global_data      (global_data),
    .bimodal_counter  (bimodal_counter),
    .global_counter   (global_counter),
    .advance          (advance),
    .final_taken      (final_taken),
    .redirect_valid   (redirect_valid),
    .redirect_history (redirect_history),
    .clear_history    (flush_history),
    .history          (history)
  );

  // return stack, updated from the final choice of each issued block
  assign stack_push = advance && final_push;
  assign stack_pop = advance && final_pop;
  assign stack_action = stack_push ? ActionPush : stack_pop ? ActionPop : ActionNone;
  assign return_address = final_slot[2] || final_slot == 3'd3 ? fetch_successor : {fetch_address[47:5], 3'b100};

  bpu_return_stack #(
    .Entries (RasEntries)
  ) u_return_stack (
    .clk             (clk_predict),
    .reset           (core_reset),
    .clear           (stack_clear || flush_history),
    .push            (stack_push),
    .push_addr       (return_address),
    .pop             (stack_pop),
    .restore         (stack_restore),
    .restore_pointer (stack_restore_pointer),
    .top_addr        (stack_top),
    .top_valid       (stack_top_valid),
    .pointer         (stack_pointer_now)
  );

  // indirect tries
  bpu_indirect u_indirect (
    .clk              (clk_predict),
    .reset            (core_reset),
    .allowed          (allowed),
    .redirect_valid   (redirect_valid),
    .f2_valid         (f2_valid),
    .f2_tries         (f2_tries),
    .f2_address       (f2_address),
    .f2_history       (f2_history),
    .f2_entry_target  (f2_final_target),
    .try_hit          (try_hit),
    .try_target       (try_target),
    .try_counter      (try_counter),
    .try_read         (try_read),
    .try_address      (try_address),
    .try_global_index (try_global_index),
    .try_load         (try_load),
    .load_target      (load_target),
    .active           (tries_active),
    .search_cycle     (search_cycle),
    .patch_valid      (patch_valid),
    .patch_source     (patch_source),
    .patch_try        (patch_try),
    .patch_counter    (patch_counter)
  );

  // identifiers, checkpoints and retires
  bpu_inflight_queue u_inflight_queue (
    .clk                (clk),
    .clk_predict        (clk_predict),
    .clk_update         (clk_update),
    .reset              (core_reset),
    .sweep_busy         (sweep_busy),
    .sweep_start        (flush_tables),
    .be_redirect_valid  (be_redirect_valid),
    .be_redirect_id     (be_redirect_id),
    .be_redirect_addr   (be_redirect_addr),
    .be_redirect_branch (be_redirect_branch),
    .be_redirect_slot   (be_redirect_slot),
    .be_redirect_taken  (be_redirect_taken),
    .be_redirect_class  (be_redirect_class),
    .be_retire_valid    (be_retire_valid),
    .be_retire_id       (be_retire_id),
    .be_retire_branch   (be_retire_branch),
    .be_retire_addr     (be_retire_addr),
    .be_retire_taken    (be_retire_taken),
    .be_retire_target   (be_retire_target),
    .be_retire_class    (be_retire_class),
    .be_retire_last     (be_retire_last),
    .advance            (advance),
    .issue_history      (history),
    .issue_pointer      (stack_pointer_now),
    .issue_top_valid    (stack_top_valid),
    .issue_action       (stack_action),
    .issue_source       (final_source),
    .issue_counter      (final_counter),
    .issue_taken        (final_taken),
    .issue_slot         (final_taken ? final_slot : 3'd0),
    .issue_global_index (fetch_global_index),
    .issue_id           (issue_id),
    .epoch              (epoch),
    .ids_available      (ids_available),
    .ids_plenty         (ids_plenty),
    .ids_in_use         (ids_in_use),
    .patch_valid        (patch_valid),
    .patch_source       (patch_source),
    .patch_try          (patch_try),
    .patch_counter      (patch_counter),
    .redirect_valid     (redirect_valid),
    .redirect_address   (redirect_address),
    .redirect_history   (redirect_history),
    .stack_restore      (stack_restore),
    .stack_pointer      (stack_restore_pointer),
    .stack_clear        (stack_clear),
    .train_valid        (train_valid),
    .train_live         (train_live),
    .train_take         (train_take),
    .train_address      (train_address),
    .train_taken        (train_taken),
    .train_target       (train_target),
    .train_class        (train_class),
    .train_checkpoint   (train_checkpoint),
    .train_count        (train_count),
    .train_arriving     (train_arriving),
    .dead_redirect      (dead_redirect),
    .dead_retire        (dead_retire),
    .retire_dropped     (retire_dropped),
    .predict_busy       (queue_predict_busy),
    .update_busy        (queue_update_busy)
  );

  // table updates
  bpu_update u_update (
    .clk                    (clk_update),
    .reset                  (core_reset),
    .flush_tables           (flush_tables),
    .redirect_near          (be_redirect_valid || redirect_valid),
    .request_full           (request_full),
    .train_valid            (train_valid),
    .train_live             (train_live),
    .train_take             (train_take),
    .train_address          (train_address),
    .train_taken            (train_taken),
    .train_target           (train_target),
    .train_class            (train_class),
    .train_checkpoint       (train_checkpoint),
    .hint_pending           (prefill_pending),
    .hint_first             (prefill_first),
    .hint_take              (prefill_take),
    .hint_address           (hint_address),
    .hint_target            (hint_target),
    .hint_class             (hint_class),
    .register_train         (register_train),
    .register_train_address (register_train_address),
    .register_train_taken   (register_train_taken),
    .way_data               (way_data),
    .bimodal_data           (bimodal_data),
    .global_data            (global_data),
    .sweep_busy             (sweep_busy),
    .sweep_next             (sweep_next),
    .grant_active           (grant_active),
    .way_enable             (way_enable),
    .way_write              (way_write),
    .way_address            (way_address),
    .way_update             (way_update),
    .bimodal_enable         (bimodal_enable),
    .bimodal_write          (bimodal_write),
    .bimodal_address        (bimodal_address),
    .bimodal_update         (bimodal_update),
    .global_enable          (global_enable),
    .global_write           (global_write),
    .global_address         (global_address),
    .global_update          (global_update),
    .retire_dropped         (retire_dropped),
    .write_dropped          (write_dropped),
    .buffer_room            (buffer_room),
    .update_busy            (engine_update_busy),
    .table_busy             (engine_table_busy)
  );

  // decode hints
  bpu_hint u_hint (
    .clk             (clk),
    .reset           (core_reset),
    .dec_hint_valid  (dec_hint_valid),
    .dec_hint_ready  (hint_ready),
    .dec_hint_addr   (dec_hint_addr),
    .dec_hint_target (dec_hint_target),
    .dec_hint_class  (dec_hint_class),
    .sweep_next      (sweep_next),
    .flush_tables    (flush_tables),
    .buffer_room     (buffer_room),
    .register_write  (hint_register_write),
    .register_done   (hint_register_done),
    .prefill_pending (prefill_pending),
    .prefill_first   (prefill_first),
    .prefill_take    (prefill_take),
    .train_count     (train_count),
    .train_arriving  (train_arriving),
    .train_take      (train_take),
    .retire_dropped  (retire_dropped),
    .hint_address    (hint_address),
    .hint_target     (hint_target),
    .hint_class      (hint_class),
    .accepted        (hint_accepted)
  );

  assign dec_hint_ready = hint_ready && !core_reset;

  // request buffer at the north edge
  logic [1:0] request_count;

  bpu_fetch_request #(
    .Width (59)
  ) u_fetch_request (
    .clk       (clk),
    .reset     (core_reset),
    .flush     (redirect_valid),
    .push      (advance),
    .push_data ({fetch_address, issue_id, epoch, final_taken, final_taken ? final_slot : 3'd0}),
    .full      (request_full),
    .count     (request_count),
    .req_valid (request_valid),
    .req_data  (request_data),
    .req_ready (ic_req_ready)
  );

  assign ic_req_valid = request_valid && !core_reset;
  assign ic_req_addr = {request_data[58:13], 2'b00};
  assign ic_req_id = request_data[12:7];
  assign ic_req_epoch = request_data[6:4];
  assign ic_req_taken = request_data[3];
  assign ic_req_exit_slot = request_data[2:0];

  // counter events, one cycle late
  always_ff @(posedge clk) begin
    if (core_reset) begin
      count_event <= '0;
    end else begin
      count_event[0] <= request_valid && ic_req_ready;
      count_event[1] <= redirect_valid;
      count_event[2] <= resteer;
      count_event[3] <= search_cycle;
      count_event[4] <= write_dropped;
      count_event[5] <= dead_retire;
      count_event[6] <= dead_redirect;
      count_event[7] <= hint_accepted;
    end
  end

  // root gate enables
  // Each enable covers every state change of its branch at the coming edge, so gating never changes behaviour.
  // The root gates are clocked a tree's depth ahead of the registers, so each enable is an OR of registered
  // flags, and the late terms (advance, patch, training, dropped retire, macro read) are covered by wider
  // registered terms instead of being repeated. The assertions below hold the cover.
  assign predict_enable = fetch_busy || queue_predict_busy || hint_register_write
                       || flush_target_registers || flush_history || flush_tables;
  assign update_enable = engine_update_busy || queue_update_busy;
  assign table_enable = fetch_busy || engine_table_busy;

  always_ff @(posedge clk) begin
    if (!core_reset) begin
      assert (!(advance || patch_valid || register_train) || predict_enable)
        else $error("predict branch change outside its enable");
      assert (!(retire_dropped || train_valid) || update_enable)
        else $error("update branch change outside its enable");
      assert (!(fetch_read || fetch_live) || table_enable)
        else $error("macro read outside the table enable");
    end
  end

endmodule
