`timescale 1ns/1ps

// Dickite-BPU top-level testbench
module bpu_tb;

  // branch classes
  localparam int ClassDynamic = 0;
  localparam int ClassStaticTaken = 1;
  localparam int ClassStaticNotTaken = 2;
  localparam int ClassCall = 3;
  localparam int ClassReturn = 4;
  localparam int ClassJump = 5;
  localparam int ClassIndirect = 6;
  localparam int ClassIndirectCall = 7;

  // register map
  localparam logic [15:0] RegControl = 16'h00;
  localparam logic [15:0] RegFlush = 16'h04;
  localparam logic [15:0] RegResetLo = 16'h08;
  localparam logic [15:0] RegResetHi = 16'h0C;
  localparam logic [15:0] RegStatus = 16'h10;
  localparam logic [15:0] RegAccepted = 16'h20;
  localparam logic [15:0] RegRedirects = 16'h24;
  localparam logic [15:0] RegResteers = 16'h28;
  localparam logic [15:0] RegTries = 16'h2C;
  localparam logic [15:0] RegDropped = 16'h30;
  localparam logic [15:0] RegDeadRetires = 16'h34;
  localparam logic [15:0] RegDeadRedirects = 16'h38;
  localparam logic [15:0] RegHints = 16'h3C;

  // fixed figures
  localparam logic [47:0] DefaultResetAddress = 48'h0000_0001_0000;
  localparam int RedirectLatency = 3;
  localparam int LatencyLimit = 4;
  localparam int FirstFetchCycles = 4;
  localparam int SweepCycles = 256;
  localparam int Reserve = 8;
  localparam int NamedLiveLimit = 3;

  // ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ic_req_valid;
  logic        ic_req_ready = 1'b0;
  logic [47:0] ic_req_addr;
  logic [5:0]  ic_req_id;
  logic [2:0]  ic_req_epoch;
  logic        ic_req_taken;
  logic [2:0]  ic_req_exit_slot;
  logic        dec_hint_valid = 1'b0;
  logic        dec_hint_ready;
  logic [47:0] dec_hint_addr = '0;
  logic [47:0] dec_hint_target = '0;
  logic [2:0]  dec_hint_class = '0;
  logic        be_redirect_valid = 1'b0;
  logic [5:0]  be_redirect_id = '0;
  logic [47:0] be_redirect_addr = '0;
  logic        be_redirect_branch = 1'b0;
  logic [2:0]  be_redirect_slot = '0;
  logic        be_redirect_taken = 1'b0;
  logic [2:0]  be_redirect_class = '0;
  logic        be_retire_valid = 1'b0;
  logic [5:0]  be_retire_id = '0;
  logic        be_retire_branch = 1'b0;
  logic [47:0] be_retire_addr = '0;
  logic        be_retire_taken = 1'b0;
  logic [47:0] be_retire_target = '0;
  logic [2:0]  be_retire_class = '0;
  logic        be_retire_last = 1'b0;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n = 1'b0;
  logic        reg_req = 1'b0;
  logic        reg_ack;
  logic        reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  bpu dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .ic_req_valid       (ic_req_valid),
    .ic_req_ready       (ic_req_ready),
    .ic_req_addr        (ic_req_addr),
    .ic_req_id          (ic_req_id),
    .ic_req_epoch       (ic_req_epoch),
    .ic_req_taken       (ic_req_taken),
    .ic_req_exit_slot   (ic_req_exit_slot),
    .dec_hint_valid     (dec_hint_valid),
    .dec_hint_ready     (dec_hint_ready),
    .dec_hint_addr      (dec_hint_addr),
    .dec_hint_target    (dec_hint_target),
    .dec_hint_class     (dec_hint_class),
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
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .reg_req            (reg_req),
    .reg_ack            (reg_ack),
    .reg_write          (reg_write),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_rdata          (reg_rdata),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // run control

  string  test_name = "";
  real    period_ns = 1.25;
  real    reg_period_ns = 5.03;
  real    reg_phase_ns = 0.313;
  longint cycle = 0;
  longint cycle_limit = 200000;
  int     errors = 0;
  bit     finished = 1'b0;
  bit     trace = 1'b0;
  string  subcase = "";
  int     subcase_errors = 0;
  int     subcases_passed = 0;
  int     subcases_failed = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25)
      $display("ERROR cycle %0d%s: %s", cycle, subcase == "" ? "" : {" [", subcase, "]"}, message);
    if (errors == 25) begin
      $display("ERROR stopping after 25 errors");
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("FIGURE cycles %0d", cycle);
    if (latency_count != 0 && test_name != "workload") $display("FIGURE redirect_latency_cycles %0d", latency_max);
    if (errors != 0) begin
      $display("%s: %0d errors", test_name, errors);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  // clocks
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  initial begin
    #(reg_phase_ns);
    forever begin
      #(reg_period_ns / 2.0);
      reg_clk = ~reg_clk;
    end
  end

  // small functions

  function automatic int entry_slot(logic [47:0] address);
    return 3 * int'(address[4]) + int'(address[3:2]);
  endfunction

  function automatic logic [47:0] sequential(logic [47:0] address);
    return {address[47:5] + 43'd1, 5'd0};
  endfunction

  function automatic logic [47:0] slot_in_block(logic [42:0] block, int slot);
    if (slot >= 6) return {block + 43'd1, 5'd0};
    return {block, slot >= 3 ? 1'b1 : 1'b0, 2'(slot % 3), 2'b00};
  endfunction

  function automatic logic [47:0] return_address(logic [47:0] branch_address);
    if (entry_slot(branch_address) < 3) return {branch_address[47:5], 5'b10000};
    return sequential(branch_address);
  endfunction

  function automatic string hex48(logic [47:0] value);
    return $sformatf("%012h", value);
  endfunction

  // deterministic generator, so a run repeats whatever seeds the simulator uses
  logic [31:0] lfsr_state = 32'h1234_5679;

  function automatic int unsigned draw(int unsigned range);
    lfsr_state ^= lfsr_state << 13;
    lfsr_state ^= lfsr_state >> 17;
    lfsr_state ^= lfsr_state << 5;
    return range == 0 ? 0 : lfsr_state % range;
  endfunction

  // port checker state

  bit          checks_on = 1'b0;
  bit          core_in_reset = 1'b1;
  int          core_reset_edges = 0;
  longint      release_cycle = -1;
  bit          first_pending = 1'b0;
  logic [47:0] reset_address = DefaultResetAddress;
  logic [47:0] reset_address_reg = DefaultResetAddress;

  logic        prev_valid = 1'b0;
  logic        prev_ready = 1'b0;
  logic [47:0] prev_addr;
  logic [5:0]  prev_id;
  logic [2:0]  prev_epoch;
  logic        prev_taken;
  logic [2:0]  prev_slot;
  bit          prev_reset = 1'b1;
  logic        seen_hint_ready = 1'b0;
  longint      flush_written_cycle = -1000;

  int          epoch_now = 0;
  int          id_next = 0;
  int          id_next_high = 0;
  int          last_shown_id = -1;
  longint      last_shown_cycle = -100;
  bit          addr_next_known = 1'b0;
  logic [47:0] addr_next;
  bit          id_live [64];
  longint      id_seq [64];
  longint      accept_seq = 0;
  int          live_order [$];

  // redirects sampled and not yet switched over
  longint      switch_cycle [$];
  int          switch_named [$];
  longint      switch_named_seq [$];
  bit          switch_named_live [$];
  logic [47:0] switch_addr [$];
  longint      latency_cycle [$];
  logic [47:0] latency_addr [$];
  int          latency_epoch [$];
  int          latency_max = 0;
  int          latency_count = 0;
  int          latency_exact = -1;
  longint      last_redirect_cycle = -100;
  longint      flush_edge_cycle = -100;
  longint      earlier_flush_edge_cycle = -100;

  // expected counters since the last reset
  longint      count_accepted = 0;
  longint      count_redirects = 0;
  longint      count_dead_retires = 0;
  longint      count_dead_redirects = 0;
  longint      count_hints = 0;

  // per-cycle port activity figures
  longint      idle_cycles = 0;
  longint      offered_cycles = 0;
  longint      ready_cycles = 0;

  // accepted request, as seen by the mode that drives the run
  logic [47:0] accepted_addr;
  logic [5:0]  accepted_id;
  logic [2:0]  accepted_epoch;
  logic        accepted_taken;
  logic [2:0]  accepted_slot;

  function automatic void clear_port_state();
    epoch_now = 0;
    id_next = 0;
    id_next_high = 0;
    last_shown_id = -1;
    last_shown_cycle = -100;
    addr_next_known = 1'b1;
    addr_next = reset_address;
    foreach (id_live[i]) id_live[i] = 1'b0;
    live_order.delete();
    switch_cycle.delete();
    switch_named.delete();
    switch_named_seq.delete();
    switch_named_live.delete();
    switch_addr.delete();
    latency_cycle.delete();
    latency_addr.delete();
    latency_epoch.delete();
    count_accepted = 0;
    count_redirects = 0;
    count_dead_retires = 0;
    count_dead_redirects = 0;
    count_hints = 0;
    direct_retires = 0;
    indirect_retires = 0;
    idle_cycles = 0;
    offered_cycles = 0;
    ready_cycles = 0;
    idle_reset = 0;
    idle_redirect = 0;
    idle_reserve = 0;
    idle_wait = 0;
    idle_other = 0;
    episode_idle = 0;
    episode_on = 1'b0;
    wait_episodes = 0;
    flush_edge_cycle = -100;
    last_redirect_cycle = -100;
  endfunction

  // identifiers younger than the named one leave the live list
  function automatic void free_younger(longint named_seq, bit named_live);
    int keep [$];
    if (named_live)
      foreach (live_order[i])
        if (id_seq[live_order[i]] <= named_seq) keep.push_back(live_order[i]);
    foreach (id_live[i]) id_live[i] = 1'b0;
    live_order = keep;
    foreach (live_order[i]) id_live[live_order[i]] = 1'b1;
  endfunction

  // check the outputs of the cycle that just began
  function automatic void observe();
    bit flushed;

    seen_hint_ready = dec_hint_ready;
    if (!checks_on) begin
      prev_valid = 1'b0;
      return;
    end

    if ($isunknown(ic_req_valid) || $isunknown(dec_hint_ready))
      fail("ic_req_valid or dec_hint_ready unknown");

    if (!rst_n || core_in_reset) begin
      if (core_reset_edges >= 2 && ic_req_valid !== 1'b0) fail("request offered during core reset");
      if (core_reset_edges >= 2 && dec_hint_ready !== 1'b0) fail("dec_hint_ready high during core reset");
      prev_valid = 1'b0;
      prev_reset = 1'b1;
      return;
    end

    // first request after reset release
    if (first_pending) begin
      if (cycle - release_cycle < FirstFetchCycles && ic_req_valid)
        fail($sformatf("first request %0d cycles after reset release, expected %0d",
                       cycle - release_cycle, FirstFetchCycles));
      if (cycle - release_cycle == FirstFetchCycles) begin
        if (!ic_req_valid) fail($sformatf("no request %0d cycles after reset release", FirstFetchCycles));
        else if (ic_req_taken) fail("first request after reset predicted taken");
        first_pending = 1'b0;
      end
    end

    // hints are held off through the sweep
    if (cycle - release_cycle <= SweepCycles + 1 && dec_hint_ready === 1'b1)
      fail($sformatf("dec_hint_ready high %0d cycles after reset release, inside the sweep", cycle - release_cycle));

    if (cycle - release_cycle == SweepCycles + 2 && flush_written_cycle < release_cycle && dec_hint_ready !== 1'b1)
      fail("dec_hint_ready low in cycle 259 after the release");

    // epoch switch at the flush edge of each redirect
    while (switch_cycle.size() != 0 && cycle >= switch_cycle[0] + 2) begin
      epoch_now = (epoch_now + 1) % 8;
      if (switch_named_live[0]) begin
        id_next = (switch_named[0] + 1) % 64;
        id_next_high = id_next;
      end else begin
        id_next = (last_shown_id + 1) % 64;
        id_next_high = last_shown_cycle == switch_cycle[0] + 1 ? (id_next + 1) % 64 : id_next;
      end
      last_shown_id = (id_next + 63) % 64;
      last_shown_cycle = -100;
      addr_next_known = 1'b1;
      addr_next = switch_addr[0];
      free_younger(switch_named_seq[0], switch_named_live[0]);
      void'(switch_cycle.pop_front());
      void'(switch_named.pop_front());
      void'(switch_named_seq.pop_front());
      void'(switch_named_live.pop_front());
      void'(switch_addr.pop_front());
    end

    // withdrawn or changed pending request
    flushed = (cycle - 1 == flush_edge_cycle) || (cycle - 1 == earlier_flush_edge_cycle) || prev_reset;
    if (prev_valid && !prev_ready && !flushed) begin
      if (!ic_req_valid)
        fail($sformatf("pending request %s id %0d withdrawn without acceptance or redirect", hex48(prev_addr), prev_id));
      else if (ic_req_addr !== prev_addr || ic_req_id !== prev_id || ic_req_epoch !== prev_epoch ||
               ic_req_taken !== prev_taken || ic_req_exit_slot !== prev_slot)
        fail($sformatf("pending request changed before acceptance: %s id %0d ep %0d t %0d s %0d -> %s id %0d ep %0d t %0d s %0d",
                       hex48(prev_addr), prev_id, prev_epoch, prev_taken, prev_slot,
                       hex48(ic_req_addr), ic_req_id, ic_req_epoch, ic_req_taken, ic_req_exit_slot));
    end

    if (ic_req_valid) begin
      if ($isunknown({ic_req_addr, ic_req_id, ic_req_epoch, ic_req_taken, ic_req_exit_slot}))
        fail("request fields unknown while ic_req_valid is high");
      if (ic_req_addr[1:0] != 2'b00) fail($sformatf("request address %s has bits 1:0 set", hex48(ic_req_addr)));
      if (ic_req_addr[3:2] == 2'b11) fail($sformatf("request address %s names slot code 3", hex48(ic_req_addr)));
      if (!ic_req_taken && ic_req_exit_slot != 3'd0)
        fail($sformatf("request %s not taken with exit slot %0d", hex48(ic_req_addr), ic_req_exit_slot));
      if (ic_req_taken && (int'(ic_req_exit_slot) > 5 || int'(ic_req_exit_slot) < entry_slot(ic_req_addr)))
        fail($sformatf("request %s taken at slot %0d outside entry slot %0d..5", hex48(ic_req_addr),
                       ic_req_exit_slot, entry_slot(ic_req_addr)));
      if (cycle == flush_edge_cycle + 1)
        fail("request offered in the cycle after the flush edge of a redirect");
      if (int'(ic_req_epoch) != epoch_now)
        fail($sformatf("request %s carries epoch %0d, expected %0d", hex48(ic_req_addr), ic_req_epoch, epoch_now));
      else begin
        if (int'(ic_req_id) != id_next && int'(ic_req_id) != id_next_high)
          fail($sformatf("request %s carries identifier %0d, expected %0d", hex48(ic_req_addr), ic_req_id, id_next));
        id_next = ic_req_id;
        id_next_high = ic_req_id;
        last_shown_id = ic_req_id;
        last_shown_cycle = cycle;
        if (addr_next_known && ic_req_addr !== addr_next)
          fail($sformatf("request address %s, expected %s", hex48(ic_req_addr), hex48(addr_next)));
      end

      // redirect latency
      if (latency_cycle.size() != 0 && int'(ic_req_epoch) == latency_epoch[0] && cycle > latency_cycle[0]) begin
        int latency = int'(cycle - latency_cycle[0]);
        latency_count++;
        if (latency > latency_max) latency_max = latency;
        if (latency > LatencyLimit)
          fail($sformatf("redirect to %s shown after %0d cycles, limit %0d", hex48(latency_addr[0]), latency, LatencyLimit));
        else if (latency != RedirectLatency)
          fail($sformatf("redirect to %s shown after %0d cycles, the specification gives %0d",
                         hex48(latency_addr[0]), latency, RedirectLatency));
        if (latency_exact >= 0 && latency != latency_exact)
          fail($sformatf("redirect shown after %0d cycles, case expects %0d", latency, latency_exact));
        latency_exact = -1;
        void'(latency_cycle.pop_front());
        void'(latency_addr.pop_front());
        void'(latency_epoch.pop_front());
      end
    end

    if (latency_cycle.size() != 0 && cycle > latency_cycle[0] + LatencyLimit) begin
      fail($sformatf("redirect to %s of cycle %0d not shown within %0d cycles", hex48(latency_addr[0]),
                     latency_cycle[0], LatencyLimit));
      void'(latency_cycle.pop_front());
      void'(latency_addr.pop_front());
      void'(latency_epoch.pop_front());
    end

    prev_valid = ic_req_valid;
    prev_addr = ic_req_addr;
    prev_id = ic_req_id;
    prev_epoch = ic_req_epoch;
    prev_taken = ic_req_taken;
    prev_slot = ic_req_exit_slot;
    prev_reset = 1'b0;
  endfunction

  // transfers at the coming clock edge
  bit hint_accepted_now = 1'b0;

  function automatic void note_redirect();
    bit named_live = id_live[be_redirect_id];
    if (cycle == release_cycle + 2) first_pending = 1'b0;
    count_redirects++;
    if (!named_live) count_dead_redirects++;
    // a newer redirect cancels the latency check of an older one not yet shown
    latency_cycle.delete();
    latency_addr.delete();
    latency_epoch.delete();
    latency_cycle.push_back(cycle);
    latency_addr.push_back({be_redirect_addr[47:2], 2'b00});
    latency_epoch.push_back((epoch_now + switch_cycle.size() + 1) % 8);
    switch_cycle.push_back(cycle);
    switch_named.push_back(be_redirect_id);
    switch_named_seq.push_back(id_seq[be_redirect_id]);
    switch_named_live.push_back(named_live);
    switch_addr.push_back({be_redirect_addr[47:2], 2'b00});
    last_redirect_cycle = cycle;
    earlier_flush_edge_cycle = flush_edge_cycle;
    flush_edge_cycle = cycle + 1;
  endfunction

  function automatic void note_retire();
    if (be_retire_branch && (be_retire_class == 3'(ClassIndirect) || be_retire_class == 3'(ClassIndirectCall)))
      indirect_retires++;
    else if (be_retire_branch)
      direct_retires++;
    if (!be_retire_last) return;
    if (id_live[be_retire_id]) begin
      id_live[be_retire_id] = 1'b0;
      foreach (live_order[i])
        if (live_order[i] == be_retire_id) begin
          live_order.delete(i);
          break;
        end
    end else begin
      count_dead_retires++;
    end
  endfunction

  function automatic void note_accept();
    count_accepted++;
    accepted_addr = ic_req_addr;
    accepted_id = ic_req_id;
    accepted_epoch = ic_req_epoch;
    accepted_taken = ic_req_taken;
    accepted_slot = ic_req_exit_slot;
    if (int'(ic_req_epoch) == epoch_now) begin
      id_next = (int'(ic_req_id) + 1) % 64;
      id_next_high = id_next;
      addr_next_known = !ic_req_taken;
      addr_next = sequential(ic_req_addr);
      if (!id_live[ic_req_id]) begin
        id_live[ic_req_id] = 1'b1;
        id_seq[ic_req_id] = accept_seq++;
        live_order.push_back(ic_req_id);
      end
    end
  endfunction

  // agents driven once a cycle

  // ic_req_ready modes
  localparam int ReadyLevel = 0;
  localparam int ReadyStalls = 1;
  localparam int ReadyCount = 2;
  int  ready_mode = ReadyLevel;
  bit  ready_level = 1'b0;
  int  accept_left = 0;
  int  stall_left = 0;
  int  stall_rate = 16;

  // hints waiting to be offered
  logic [47:0] hint_addr_q [$];
  logic [47:0] hint_target_q [$];
  int          hint_class_q [$];

  function automatic void queue_hint(logic [47:0] address, logic [47:0] target, int class_code);
    hint_addr_q.push_back(address);
    hint_target_q.push_back(target);
    hint_class_q.push_back(class_code);
  endfunction

  function automatic void drive_agents();
    be_redirect_valid = 1'b0;
    be_retire_valid = 1'b0;

    case (ready_mode)
      ReadyLevel: ic_req_ready = ready_level;
      ReadyCount: ic_req_ready = accept_left > 0;
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          ic_req_ready = 1'b0;
        end else if (draw(stall_rate) == 0) begin
          stall_left = int'(draw(6));
          ic_req_ready = 1'b0;
        end else begin
          ic_req_ready = 1'b1;
        end
      end
    endcase

    if (hint_addr_q.size() != 0) begin
      dec_hint_valid = 1'b1;
      dec_hint_addr = hint_addr_q[0];
      dec_hint_target = hint_target_q[0];
      dec_hint_class = 3'(hint_class_q[0]);
    end else begin
      dec_hint_valid = 1'b0;
    end
  endfunction

  // register port agent (reg_clk)

  bit          reg_busy = 1'b0;
  bit          reg_cmd_write = 1'b0;
  logic [15:0] reg_cmd_addr = '0;
  logic [31:0] reg_cmd_data = '0;
  logic [31:0] reg_result = '0;
  int          reg_state = 0;
  int          reg_wait = 0;
  int          reg_timeout = 400;
  bit          reg_checks_on = 1'b0;
  logic [31:0] reg_held_rdata;

  bit          reg_after_reset = 1'b0;
  bit          reg_core_reset_seen = 1'b0;
  bit          reg_started_in_reset = 1'b0;
  localparam int AckLimit = 8;

  // apply a completed write to the bench's copy of the reset address
  function automatic void reg_written(logic [15:0] address, logic [31:0] data);
    if (address == RegResetLo) reset_address_reg[31:0] = {data[31:2], 2'b00};
    if (address == RegResetHi) reset_address_reg[47:32] = data[15:0];
    if (address == RegFlush && data[1]) flush_written_cycle = cycle;
  endfunction

  int reg_reset_edges = 0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) reg_reset_edges++;
    else reg_reset_edges = 0;
  end

  // count the clk edges that sample rst_n low, since the synchronized reset asserts at the second
  always @(posedge clk) begin
    if (!rst_n) core_reset_edges++;
    else core_reset_edges = 0;
  end

  always @(negedge reg_clk) begin
    if (!rst_n || core_in_reset) reg_core_reset_seen = 1'b1;
    if (!reg_rst_n) begin
      if (reg_checks_on && reg_ack !== 1'b0 && reg_reset_edges > 2) fail("reg_ack high during register-port reset");
      reset_address_reg = DefaultResetAddress;
      reg_after_reset = 1'b1;
      reg_busy = 1'b0;
      reg_req = 1'b0;
      reg_state = 0;
    end else begin
      if (reg_checks_on && $isunknown(reg_ack)) fail("reg_ack unknown");
      case (reg_state)
        0: begin
          if (reg_checks_on && reg_ack !== 1'b0) fail("reg_ack high with no request");
          if (reg_checks_on && reg_after_reset && reg_rdata !== 32'h0)
            fail($sformatf("reg_rdata %08h after a register-port reset", reg_rdata));
          if (reg_busy) begin
            reg_addr = reg_cmd_addr;
            reg_wdata = reg_cmd_data;
            reg_write = reg_cmd_write;
            reg_req = 1'b1;
            reg_wait = 0;
            reg_core_reset_seen = !rst_n || core_in_reset;
            reg_started_in_reset = !rst_n || core_in_reset;
            reg_state = 1;
          end
        end
        1: begin
          if (reg_ack === 1'b1) begin
            if (reg_started_in_reset && (!rst_n || core_in_reset))
              fail($sformatf("reg_ack for an access to %02h begun during core reset, before the release", reg_cmd_addr));
            reg_result = reg_rdata;
            reg_held_rdata = reg_rdata;
            if (!reg_cmd_write && $isunknown(reg_rdata))
              fail($sformatf("register %02h read data unknown", reg_cmd_addr));
            if (reg_wait > AckLimit && !reg_core_reset_seen && !reg_after_reset)
              fail($sformatf("reg_ack for register %02h after %0d reg_clk cycles, limit %0d", reg_cmd_addr, reg_wait,
                             AckLimit));
            if (reg_cmd_write) reg_written(reg_cmd_addr, reg_cmd_data);
            reg_req = 1'b0;
            reg_state = 2;
            reg_wait = 0;
          end else begin
            reg_wait++;
            if (reg_wait > reg_timeout) begin
              fail($sformatf("register access to %02h got no reg_ack in %0d reg_clk cycles", reg_cmd_addr, reg_timeout));
              reg_req = 1'b0;
              reg_busy = 1'b0;
              reg_state = 0;
            end
          end
        end
        2: begin
          if (reg_ack === 1'b0) begin
            reg_state = 0;
            reg_busy = 1'b0;
            reg_after_reset = 1'b0;
          end else begin
            if (!reg_cmd_write && reg_rdata !== reg_held_rdata)
              fail($sformatf("reg_rdata changed while reg_ack is high (%08h -> %08h)", reg_held_rdata, reg_rdata));
            reg_wait++;
            if (reg_wait > reg_timeout) begin
              fail("reg_ack did not fall after reg_req fell");
              reg_busy = 1'b0;
              reg_state = 0;
            end
          end
        end
        default: reg_state = 0;
      endcase
    end
  end

  // core cycle

  // mode hooks called from the cycle
  bit workload_on = 1'b0;
  bit case_on = 1'b0;

  // per-cycle work runs in these processes, so the run scripts only wait for cycle_start
  event cycle_start;

  always @(negedge clk) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: %0d cycles", cycle_limit));
      finish_run();
    end
    observe();
    drive_agents();
    if (workload_on) workload_cycle();
    -> cycle_start;
  end

  always begin
    @(negedge clk);
    #(period_ns / 2.0 - 0.005);
    settle();
  end

  task automatic tick();
    @(cycle_start);
  endtask

  task automatic ticks(int count);
    repeat (count) tick();
  endtask

  // transfers at the coming edge
  function automatic void settle();
    hint_accepted_now = 1'b0;
    count_activity();
    if (checks_on && rst_n && !core_in_reset &&
        (ic_req_valid !== prev_valid || dec_hint_ready !== seen_hint_ready ||
         (ic_req_valid && (ic_req_addr !== prev_addr || ic_req_id !== prev_id || ic_req_epoch !== prev_epoch ||
                           ic_req_taken !== prev_taken || ic_req_exit_slot !== prev_slot))))
      fail($sformatf("an ic_req_* output or dec_hint_ready changed inside a cycle, so it follows an input (valid %0d->%0d ready %0d->%0d)",
                     prev_valid, ic_req_valid, seen_hint_ready, dec_hint_ready));
    if (checks_on && !rst_n && core_reset_edges >= 2 && (ic_req_valid !== 1'b0 || dec_hint_ready !== 1'b0))
      fail("ic_req_valid or dec_hint_ready still high after edge 2 of the core reset");
    if (trace)
      $display("trace %0d: valid %0d ready %0d %s id %0d ep %0d t %0d s %0d | hint %0d/%0d | redirect %0d id %0d %s | retire %0d id %0d b %0d last %0d",
               cycle, ic_req_valid, ic_req_ready, hex48(ic_req_addr), ic_req_id, ic_req_epoch, ic_req_taken,
               ic_req_exit_slot, dec_hint_valid, dec_hint_ready, be_redirect_valid, be_redirect_id,
               hex48(be_redirect_addr), be_retire_valid, be_retire_id, be_retire_branch, be_retire_last);
    if (!rst_n || core_in_reset) begin
      prev_ready = ic_req_ready;
      return;
    end
    if (cycle >= release_cycle + 2) begin
      if (be_redirect_valid) note_redirect();
      if (be_retire_valid) note_retire();
    end
    if (ic_req_valid && ic_req_ready) begin
      note_accept();
      if (ready_mode == ReadyCount && accept_left > 0) accept_left--;
      if (log_on) log_accept();
      if (workload_on) workload_accept();
      if (case_on) case_accept();
    end
    if (dec_hint_valid && dec_hint_ready) begin
      hint_accepted_now = 1'b1;
      count_hints++;
      if (workload_on) workload_hint_accepted();
      void'(hint_addr_q.pop_front());
      void'(hint_target_q.pop_front());
      void'(hint_class_q.pop_front());
    end
    prev_ready = ic_req_ready;
  endfunction

  // cycles without a request, by the cause the ports show
  longint idle_reset = 0;
  longint idle_redirect = 0;
  longint idle_reserve = 0;
  longint idle_wait = 0;
  longint idle_other = 0;
  longint episode_idle = 0;
  bit     episode_on = 1'b0;
  longint wait_episodes = 0;
  longint direct_retires = 0;
  longint indirect_retires = 0;

  function automatic void count_activity();
    if (!rst_n || core_in_reset || !checks_on) return;
    if (ic_req_ready) ready_cycles++;
    if (ic_req_valid) begin
      if (ic_req_ready) offered_cycles++;
      if (episode_on) idle_other += episode_idle;
      episode_on = 1'b0;
      episode_idle = 0;
    end else if (ic_req_ready) begin
      idle_cycles++;
      if (cycle <= release_cycle + 3) idle_reset++;
      else if ((be_redirect_valid && cycle >= release_cycle + 2) || cycle <= last_redirect_cycle + 2) idle_redirect++;
      else if (episode_on) episode_idle++;
      else if (live_order.size() + 6 >= 64 - Reserve + 1) idle_reserve++;
      else idle_other++;
    end
  endfunction

  // resets

  // mark the cycle in which the core reset ends
  function automatic void core_released();
    release_cycle = cycle;
    core_in_reset = 1'b0;
    first_pending = 1'b1;
    prev_reset = 1'b1;
    reset_address = reset_address_reg;
    clear_port_state();
    if (workload_on) workload_reset();
  endfunction

  // drive the core reset low for the given cycles, from a negedge
  task automatic core_reset(int cycles);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ticks(cycles);
    rst_n = 1'b1;
    core_released();
    tick();
  endtask

  // both resets, as a case file asks, reg_rst_n for at least four reg_clk edges
  task automatic full_reset(int cycles);
    reg_rst_n = 1'b0;
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    checks_on = 1'b1;
    reg_checks_on = 1'b1;
    ticks(cycles);
    while (reg_reset_edges < 4) tick();
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_released();
    tick();
  endtask

  // register access from the core thread

  task automatic reg_access(bit write, logic [15:0] address, logic [31:0] data, output logic [31:0] result);
    int waited = 0;
    reg_cmd_write = write;
    reg_cmd_addr = address;
    reg_cmd_data = data;
    reg_busy = 1'b1;
    while (reg_busy) begin
      tick();
      waited++;
      if (waited > 4000) begin
        fail($sformatf("register access to %02h did not complete", address));
        break;
      end
    end
    result = reg_result;
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] unused;
    reg_access(1'b1, address, data, unused);
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, '0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    if (data !== expected)
      fail($sformatf("%s: register %02h reads %08h, expected %08h", what, address, data, expected));
  endtask

  // accepted-request log for scripted runs

  bit          log_on = 1'b0;
  logic [47:0] log_addr [$];
  int          log_id [$];
  int          log_epoch [$];
  bit          log_taken [$];
  int          log_slot [$];
  longint      log_cycle [$];

  function automatic void log_accept();
    log_addr.push_back(ic_req_addr);
    log_id.push_back(ic_req_id);
    log_epoch.push_back(ic_req_epoch);
    log_taken.push_back(ic_req_taken);
    log_slot.push_back(ic_req_exit_slot);
    log_cycle.push_back(cycle);
  endfunction

  function automatic void log_clear();
    log_addr.delete();
    log_id.delete();
    log_epoch.delete();
    log_taken.delete();
    log_slot.delete();
    log_cycle.delete();
  endfunction

  // synthetic program

  localparam logic [42:0] ProgramBase = 43'h800;
  localparam int MaxBlocks = 512;
  localparam int MaxBranches = 96;

  int          slot_branch [MaxBlocks][6];
  int          block_total = 0;
  int          branch_total = 0;
  int          br_block [MaxBranches];
  int          br_slot [MaxBranches];
  int          br_class [MaxBranches];
  logic [47:0] br_target [MaxBranches][4];
  logic [31:0] br_pattern [MaxBranches];
  int          br_period [MaxBranches];
  int          br_follow [MaxBranches];
  int          br_sequence_a [MaxBranches][4];
  int          br_length_a [MaxBranches];
  int          br_sequence_b [MaxBranches][4];
  int          br_length_b [MaxBranches];
  int          br_switch [MaxBranches];
  int          br_hint_site [MaxBranches];
  int          br_executions [MaxBranches];
  bit          br_last_taken [MaxBranches];
  int          br_mispredicts [MaxBranches];
  int          br_bound [MaxBranches];
  int          site_executions [MaxBlocks];

  function automatic logic [42:0] block_number(int block);
    return ProgramBase + 43'(block);
  endfunction

  function automatic logic [47:0] at(int block, int slot);
    return slot_in_block(block_number(block), slot);
  endfunction

  function automatic logic [47:0] branch_address(int branch);
    return at(br_block[branch], br_slot[branch]);
  endfunction

  function automatic int add_branch(int block, int slot, int class_code, logic [47:0] target, int hint_site);
    int branch = branch_total++;
    if (slot_branch[block][slot] >= 0) $fatal(1, "program builder: slot used twice");
    slot_branch[block][slot] = branch;
    br_block[branch] = block;
    br_slot[branch] = slot;
    br_class[branch] = class_code;
    for (int k = 0; k < 4; k++) br_target[branch][k] = target;
    br_pattern[branch] = class_code == ClassStaticNotTaken ? 32'h0 : 32'hFFFF_FFFF;
    br_period[branch] = 1;
    br_follow[branch] = -1;
    br_length_a[branch] = 1;
    br_length_b[branch] = 1;
    br_switch[branch] = 0;
    for (int k = 0; k < 4; k++) begin
      br_sequence_a[branch][k] = 0;
      br_sequence_b[branch][k] = 0;
    end
    br_hint_site[branch] = hint_site;
    br_bound[branch] = 0;
    return branch;
  endfunction

  function automatic void set_pattern(int branch, logic [31:0] pattern, int period);
    br_pattern[branch] = pattern;
    br_period[branch] = period;
  endfunction

  function automatic int blocks(int count);
    int first = block_total;
    block_total += count;
    return first;
  endfunction

  // main loop, functions and switch cases of the workload
  function automatic void build_program();
    int b [24];
    int f1, f2, f3, f4, f5, g1, g2, g3, g4, c1, c2, c3, v1, v2, run, tail;
    int branch;
    int straight = 100;

    foreach (slot_branch[i, j]) slot_branch[i][j] = -1;
    block_total = 0;
    branch_total = 0;

    for (int i = 0; i < 16; i++) b[i] = blocks(1);
    run = blocks(straight);
    tail = blocks(2);
    f1 = blocks(2);
    f2 = blocks(1);
    f3 = blocks(2);
    f4 = blocks(1);
    f5 = blocks(1);
    g1 = blocks(1);
    g2 = blocks(1);
    g3 = blocks(2);
    g4 = blocks(1);
    c1 = blocks(1);
    c2 = blocks(2);
    c3 = blocks(1);
    v1 = blocks(1);
    v2 = blocks(1);

    // inner loop of four turns with a forward branch inside the block
    branch = add_branch(b[3], 1, ClassDynamic, at(b[3], 4), -1);
    set_pattern(branch, 32'b10, 2);
    branch = add_branch(b[4], 5, ClassDynamic, at(b[3], 0), b[0]);
    set_pattern(branch, 32'b0111, 4);
    br_bound[branch] = 30;

    // direct call, returning into bundle 1, and a conditional that stays not taken
    void'(add_branch(b[5], 1, ClassCall, at(f1, 0), b[0]));
    void'(add_branch(b[5], 4, ClassStaticNotTaken, at(b[9], 0), b[0]));

    // static taken skip into the middle of a block
    void'(add_branch(b[6], 0, ClassStaticTaken, at(b[8], 2), b[0]));
    branch = add_branch(b[8], 3, ClassDynamic, at(b[10], 0), b[0]);
    set_pattern(branch, 32'b0111_1111, 8);
    br_bound[branch] = 30;

    // indirect call with two and later four targets, never hinted
    branch = add_branch(b[10], 2, ClassIndirectCall, at(g1, 0), -1);
    br_target[branch][1] = at(g2, 0);
    br_target[branch][2] = at(g3, 0);
    br_target[branch][3] = at(g4, 0);
    br_length_a[branch] = 2;
    br_sequence_a[branch] = '{0, 1, 0, 0};
    br_length_b[branch] = 4;
    br_sequence_b[branch] = '{0, 1, 2, 3};
    br_switch[branch] = 40;
    void'(add_branch(b[10], 5, ClassJump, at(b[12], 1), b[0]));

    // switch with a hinted main case
    branch = add_branch(b[12], 5, ClassIndirect, at(c1, 0), b[0]);
    br_target[branch][1] = at(c2, 0);
    br_target[branch][2] = at(c3, 0);
    br_length_a[branch] = 4;
    br_sequence_a[branch] = '{0, 0, 1, 0};
    br_length_b[branch] = 4;
    br_sequence_b[branch] = '{0, 2, 0, 1};
    br_switch[branch] = 60;
    void'(add_branch(c1, 2, ClassJump, at(b[13], 0), -1));
    void'(add_branch(c2 + 1, 1, ClassJump, at(b[13], 0), -1));
    void'(add_branch(c3, 5, ClassJump, at(b[13], 0), -1));

    // call chain four deep, then a branch that repeats an earlier outcome
    void'(add_branch(b[13], 0, ClassCall, at(f2, 0), b[12]));
    branch = add_branch(b[13], 4, ClassDynamic, at(b[15], 0), b[12]);
    br_follow[branch] = slot_branch[b[8]][3];

    // long straight-line run, skipped three times in four
    branch = add_branch(b[15], 2, ClassDynamic, at(tail, 0), b[12]);
    set_pattern(branch, 32'b1110, 4);

    // indirect jump with two targets, never hinted, and the loop back
    branch = add_branch(tail, 3, ClassIndirect, at(v1, 0), -1);
    br_target[branch][1] = at(v2, 2);
    br_length_a[branch] = 2;
    br_sequence_a[branch] = '{0, 1, 0, 0};
    br_length_b[branch] = 3;
    br_sequence_b[branch] = '{0, 0, 1, 0};
    br_switch[branch] = 30;
    void'(add_branch(v1, 0, ClassJump, at(tail + 1, 0), -1));
    void'(add_branch(v2, 4, ClassJump, at(tail + 1, 0), -1));
    void'(add_branch(tail + 1, 5, ClassJump, at(b[0], 0), b[12]));

    // functions
    branch = add_branch(f1, 0, ClassDynamic, at(f1 + 1, 3), -1);
    set_pattern(branch, 32'b01, 2);
    void'(add_branch(f1 + 1, 4, ClassReturn, 48'h0, f1));
    void'(add_branch(f2, 1, ClassCall, at(f3, 0), f2));
    void'(add_branch(f2, 5, ClassReturn, 48'h0, f2));
    void'(add_branch(f3, 3, ClassCall, at(f4, 0), f2));
    void'(add_branch(f3 + 1, 0, ClassReturn, 48'h0, f2));
    void'(add_branch(f4, 0, ClassCall, at(f5, 0), f2));
    void'(add_branch(f4, 3, ClassReturn, 48'h0, f2));
    void'(add_branch(f5, 2, ClassReturn, 48'h0, f2));
    void'(add_branch(g1, 1, ClassReturn, 48'h0, -1));
    branch = add_branch(g2, 0, ClassDynamic, at(g2, 4), -1);
    set_pattern(branch, 32'b011, 3);
    void'(add_branch(g2, 5, ClassReturn, 48'h0, -1));
    void'(add_branch(g3 + 1, 2, ClassReturn, 48'h0, g3));
    void'(add_branch(g4, 4, ClassReturn, 48'h0, -1));

    foreach (br_executions[i]) begin
      br_executions[i] = 0;
      br_last_taken[i] = 1'b0;
      br_mispredicts[i] = 0;
    end
    foreach (site_executions[i]) site_executions[i] = 0;
  endfunction

  // target-register model, from the hints the bench sent

  int     target_entries = 16;
  int     tr_branch [32];
  int     tr_rotation = 0;
  bit     br_in_tr [MaxBranches];
  longint br_tr_changed [MaxBranches];
  localparam int HintMargin = 8;

  function automatic void tr_clear();
    foreach (tr_branch[i]) tr_branch[i] = -1;
    foreach (br_in_tr[i]) begin
      br_in_tr[i] = 1'b0;
      br_tr_changed[i] = cycle;
    end
    tr_rotation = 0;
  endfunction

  function automatic int branch_at(logic [47:0] address);
    longint block = longint'(address[47:5]) - longint'(ProgramBase);
    if (block < 0 || block >= block_total) return -1;
    return slot_branch[int'(block)][entry_slot(address) > 5 ? 5 : entry_slot(address)];
  endfunction

  function automatic void tr_hint(logic [47:0] address);
    int branch = branch_at(address);
    int entry;
    for (int i = 0; i < target_entries; i++)
      if (tr_branch[i] >= 0 && tr_branch[i] == branch) return;
    entry = tr_rotation % target_entries;
    if (tr_branch[entry] >= 0) begin
      br_in_tr[tr_branch[entry]] = 1'b0;
      br_tr_changed[tr_branch[entry]] = cycle;
    end
    tr_branch[entry] = branch;
    if (branch >= 0) begin
      br_in_tr[branch] = 1'b1;
      br_tr_changed[branch] = cycle;
    end
    tr_rotation++;
  endfunction

  // closed loop: decode and back end

  localparam int Window = 128;
  localparam int RetireDelay = 10;
  localparam int WaitLimit = 12;
  localparam int StallLimit = 400;
  localparam int RetireSpacing = 4;
  localparam int HintEvery = 8;

  int          win_id [Window];
  longint      win_accept [Window];
  int          win_records [Window];
  logic [47:0] win_addr [Window][6];
  bit          win_taken [Window][6];
  logic [47:0] win_target [Window][6];
  int          win_class [Window][6];
  bit          win_branch [Window];
  int          win_next [Window];
  bit          win_named [Window];
  bit          win_hold [Window];
  int          win_head = 0;
  int          win_tail = 0;

  bit          path_ok = 1'b1;
  logic [47:0] arch_pc;
  int          stream_epoch = 0;
  longint      stream_start = 0;
  longint      stream_accepts [$];
  int          await_index = -1;
  bit          await_strict = 1'b0;
  int          await_branch = -1;
  int          last_correct_index = -1;
  int          named_live = 0;
  longint      redirect_total = 0;
  int          wait_run = 0;
  longint      last_branch_retire = -100;

  bit          redirect_pending = 1'b0;
  longint      redirect_due = 0;
  int          redirect_index = 0;
  logic [47:0] redirect_target;
  bit          redirect_is_branch;
  int          redirect_slot_p;
  bit          redirect_taken_p;
  int          redirect_class_p;

  logic [47:0] call_stack [$];
  longint      call_stamp [$];

  bit          workload_draining = 1'b0;
  bit          hints_on = 1'b1;

  // figures
  longint      correct_blocks = 0;
  longint      resteer_floor = 0;
  longint      exact_blocks = 0;
  longint      wait_redirects = 0;
  longint      mispredict_redirects = 0;
  longint      indirect_blocks = 0;
  longint      branch_retires = 0;

  function automatic void workload_reset();
    win_head = 0;
    win_tail = 0;
    path_ok = 1'b1;
    arch_pc = reset_address;
    stream_epoch = 0;
    stream_start = cycle;
    stream_accepts.delete();
    await_index = -1;
    last_correct_index = -1;
    named_live = 0;
    redirect_pending = 1'b0;
    call_stack.delete();
    call_stamp.delete();
    wait_run = 0;
    tr_clear();
    hint_addr_q.delete();
    hint_target_q.delete();
    hint_class_q.delete();
  endfunction

  function automatic void workload_hint_accepted();
    tr_hint(dec_hint_addr);
  endfunction

  // architectural outcome of one branch
  function automatic void execute_branch(int branch, output bit taken, output logic [47:0] target);
    int n = br_executions[branch];
    int k;
    br_executions[branch]++;
    taken = 1'b1;
    target = br_target[branch][0];
    case (br_class[branch])
      ClassDynamic, ClassStaticTaken, ClassStaticNotTaken:
        taken = br_follow[branch] >= 0 ? br_last_taken[br_follow[branch]] : br_pattern[branch][n % br_period[branch]];
      ClassReturn: begin
        if (call_stack.size() == 0) $fatal(1, "program: return with an empty call stack");
        target = call_stack.pop_back();
        void'(call_stamp.pop_back());
      end
      ClassIndirect, ClassIndirectCall: begin
        k = n < br_switch[branch] ? br_sequence_a[branch][n % br_length_a[branch]]
                                  : br_sequence_b[branch][(n - br_switch[branch]) % br_length_b[branch]];
        target = br_target[branch][k];
      end
      default: ;
    endcase
    if (taken && (br_class[branch] == ClassCall || br_class[branch] == ClassIndirectCall)) begin
      call_stack.push_back(return_address(branch_address(branch)));
      call_stamp.push_back(redirect_total);
    end
    br_last_taken[branch] = taken;
  endfunction

  function automatic void schedule_redirect(int index, logic [47:0] target, bit is_branch, int slot, bit taken,
                                            int class_code, int branch, int delay);
    redirect_pending = 1'b1;
    redirect_index = index;
    redirect_due = cycle + delay;
    redirect_target = target;
    redirect_is_branch = is_branch;
    redirect_slot_p = slot;
    redirect_taken_p = taken;
    redirect_class_p = class_code;
    win_hold[index] = 1'b1;
    path_ok = 1'b0;
    arch_pc = target;
  endfunction

  // the prediction that the target registers fix alone, when every branch up to the exit is held there
  function automatic bit exact_prediction(int block, int entry, longint since, output bit taken, output int slot);
    taken = 1'b0;
    slot = 0;
    for (int s = entry; s < 6; s++) begin
      int branch = slot_branch[block][s];
      if (branch < 0) continue;
      if (!br_in_tr[branch] || br_tr_changed[branch] > since - HintMargin) return 1'b0;
      case (br_class[branch])
        ClassStaticNotTaken: ;
        ClassStaticTaken, ClassCall, ClassJump: begin
          taken = 1'b1;
          slot = s;
          return 1'b1;
        end
        ClassReturn: begin
          if (call_stack.size() == 0 || call_stamp[call_stack.size() - 1] != redirect_total) return 1'b0;
          taken = 1'b1;
          slot = s;
          return 1'b1;
        end
        default: return 1'b0;
      endcase
    end
    return 1'b1;
  endfunction

  // a correct-path request: execute its block against the prediction it carries
  function automatic void execute_request();
    longint block = longint'(accepted_addr[47:5]) - longint'(ProgramBase);
    int entry = entry_slot(accepted_addr);
    int index = win_tail % Window;
    bit exact;
    bit exact_taken;
    int exact_slot;
    longint since;
    bit settled = 1'b0;

    if (block < 0 || block >= block_total) begin
      fail($sformatf("correct path left the program at %s", hex48(accepted_addr)));
      return;
    end
    if (win_tail - win_head >= Window) begin
      fail("back end window overflow");
      return;
    end

    since = stream_accepts.size() > 3 ? stream_accepts[stream_accepts.size() - 4] : stream_start;
    exact = exact_prediction(int'(block), entry, since, exact_taken, exact_slot);
    if (exact) begin
      exact_blocks++;
      if (accepted_taken !== exact_taken || (exact_taken && int'(accepted_slot) != exact_slot))
        fail($sformatf("request %s predicts taken %0d slot %0d; its target-register branches give taken %0d slot %0d",
                       hex48(accepted_addr), accepted_taken, accepted_slot, exact_taken, exact_slot));
    end

    win_id[index] = accepted_id;
    win_accept[index] = cycle;
    win_records[index] = 0;
    win_next[index] = 0;
    win_named[index] = 1'b0;
    win_hold[index] = 1'b0;
    win_branch[index] = 1'b0;
    win_tail++;
    correct_blocks++;
    last_correct_index = index;

    // a taken exit that no target register holds comes from an F2 resteer
    if (accepted_taken && accepted_slot <= 5) begin
      int exit_branch = slot_branch[int'(block)][accepted_slot];
      if (exit_branch >= 0 && br_class[exit_branch] != ClassIndirect && br_class[exit_branch] != ClassIndirectCall &&
          !br_in_tr[exit_branch] && br_tr_changed[exit_branch] <= since - HintMargin)
        resteer_floor++;
    end

    for (int s = entry; s < 6 && !settled; s++) begin
      int branch = slot_branch[int'(block)][s];
      bit predicted = accepted_taken && int'(accepted_slot) == s;
      bit taken;
      logic [47:0] target;
      if (branch < 0) begin
        if (predicted) begin
          schedule_redirect(index, at(int'(block), s + 1), 1'b0, s, 1'b0, 0, -1, 4 + int'(draw(4)));
          settled = 1'b1;
        end
        continue;
      end
      if (br_class[branch] == ClassIndirect || br_class[branch] == ClassIndirectCall) indirect_blocks++;
      execute_branch(branch, taken, target);
      win_addr[index][win_records[index]] = branch_address(branch);
      win_taken[index][win_records[index]] = taken;
      win_target[index][win_records[index]] = target;
      win_class[index][win_records[index]] = br_class[branch];
      win_records[index]++;
      win_branch[index] = 1'b1;
      if (taken != predicted) begin
        br_mispredicts[branch]++;
        mispredict_redirects++;
        schedule_redirect(index, taken ? target : at(int'(block), s + 1), 1'b1, s, taken, br_class[branch], branch,
                          4 + int'(draw(4)));
        settled = 1'b1;
      end else if (taken) begin
        arch_pc = target;
        await_index = index;
        await_strict = exact;
        await_branch = branch;
        if (br_class[branch] == ClassIndirect || br_class[branch] == ClassIndirectCall) begin
          episode_on = 1'b1;
          episode_idle = 0;
        end
        settled = 1'b1;
      end
    end
    if (!settled) begin
      arch_pc = at(int'(block), 6);
      if (accepted_taken)
        fail($sformatf("request %s taken at slot %0d before its entry slot", hex48(accepted_addr), accepted_slot));
    end

    // hints that this block carries
    site_executions[int'(block)]++;
    if (hints_on && (site_executions[int'(block)] - 1) % HintEvery == 0)
      for (int i = 0; i < branch_total; i++)
        if (br_hint_site[i] == int'(block))
          queue_hint(branch_address(i), br_target[i][0], br_class[i]);
  endfunction

  function automatic void workload_accept();
    if (int'(accepted_epoch) != stream_epoch || workload_draining) return;
    stream_accepts.push_back(cycle);
    if (!path_ok) return;

    // target of the previous block, predicted taken
    if (await_index >= 0) begin
      int index = await_index;
      await_index = -1;
      if (accepted_addr !== arch_pc) begin
        if (await_strict)
          fail($sformatf("request %s follows a target-register branch whose target is %s",
                         hex48(accepted_addr), hex48(arch_pc)));
        br_mispredicts[await_branch]++;
        mispredict_redirects++;
        schedule_redirect(index, arch_pc, 1'b1, br_slot[await_branch], 1'b1, br_class[await_branch], await_branch,
                          int'(win_accept[index] - cycle) + 4 + int'(draw(4)));
        return;
      end
    end else if (accepted_addr !== arch_pc) begin
      // the port checker reports the broken sequence; steer back to the program
      if (last_correct_index >= 0)
        schedule_redirect(last_correct_index, arch_pc, 1'b0, 0, 1'b0, 0, -1, 1);
      return;
    end
    execute_request();
  endfunction

  // redirects, retires and the wait time-out, once a cycle
  function automatic void workload_cycle();
    // wait for a redirect after a block predicted taken with no successor
    if (path_ok && await_index >= 0 && !ic_req_valid && !redirect_pending && !workload_draining) begin
      int branch = await_branch;
      bit indirect = br_class[branch] == ClassIndirect || br_class[branch] == ClassIndirectCall;
      wait_run++;
      if (indirect && wait_run >= WaitLimit) begin
        wait_redirects++;
        schedule_redirect(await_index, arch_pc, 1'b1, br_slot[branch], 1'b1, br_class[branch], branch, 0);
        idle_wait += episode_idle;
        wait_episodes++;
        episode_on = 1'b0;
        episode_idle = 0;
        await_index = -1;
        wait_run = 0;
      end else if (wait_run >= StallLimit) begin
        fail($sformatf("fetch stopped for %0d cycles after a block predicted taken at a class %0d branch",
                       StallLimit, br_class[branch]));
        wait_run = 0;
      end
    end else begin
      wait_run = 0;
    end

    // redirect when due and the back end's bounds allow it
    if (redirect_pending && cycle >= redirect_due && named_live < NamedLiveLimit && cycle >= last_redirect_cycle + 4) begin
      be_redirect_valid = 1'b1;
      be_redirect_id = 6'(win_id[redirect_index]);
      be_redirect_addr = redirect_target;
      be_redirect_branch = redirect_is_branch;
      be_redirect_slot = 3'(redirect_slot_p);
      be_redirect_taken = redirect_taken_p;
      be_redirect_class = 3'(redirect_class_p);
      if (!win_named[redirect_index]) named_live++;
      win_named[redirect_index] = 1'b1;
      win_hold[redirect_index] = 1'b0;
      redirect_pending = 1'b0;
      redirect_total++;
      stream_epoch = (stream_epoch + 1) % 8;
      stream_start = cycle + 1;
      stream_accepts.delete();
      path_ok = 1'b1;
      await_index = -1;
      last_correct_index = -1;
    end

    // retire the oldest block, one record a cycle
    if (win_head != win_tail) begin
      int index = win_head % Window;
      if (!win_hold[index] && index != await_index && cycle >= win_accept[index] + RetireDelay &&
          (win_records[index] == 0 || cycle >= last_branch_retire + RetireSpacing)) begin
        int record = win_next[index];
        be_retire_valid = 1'b1;
        be_retire_id = 6'(win_id[index]);
        if (win_records[index] == 0) begin
          be_retire_branch = 1'b0;
          be_retire_addr = '0;
          be_retire_taken = 1'b0;
          be_retire_target = '0;
          be_retire_class = '0;
          be_retire_last = 1'b1;
        end else begin
          be_retire_branch = 1'b1;
          be_retire_addr = win_addr[index][record];
          be_retire_taken = win_taken[index][record];
          be_retire_target = win_target[index][record];
          be_retire_class = 3'(win_class[index][record]);
          be_retire_last = record + 1 == win_records[index];
          branch_retires++;
          last_branch_retire = cycle;
        end
        win_next[index]++;
        if (be_retire_last) begin
          if (win_named[index]) named_live--;
          win_head++;
        end
      end
    end
  endfunction

  // workload run

  // find how many target registers the block has, with the tables off
  task automatic probe_target_entries();
    int held;
    int first_held;
    int count = 26;
    logic [31:0] data;

    full_reset(8);
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
    reg_write_word(RegControl, 32'h01);
    while (cycle <= release_cycle + SweepCycles + 4) tick();

    // jumps to the next block, so the path is sequential whatever is predicted
    for (int i = 0; i < count; i++)
      queue_hint(slot_in_block(ProgramBase + 43'(3 + i), 1), {ProgramBase + 43'(4 + i), 5'd0}, ClassJump);
    for (int waited = 0; hint_addr_q.size() != 0 && waited < 400; waited++) tick();
    if (hint_addr_q.size() != 0) fail("probe: hints not accepted");
    ticks(16);

    log_clear();
    log_on = 1'b1;
    ready_mode = ReadyCount;
    accept_left = count + 4;
    for (int waited = 0; accept_left > 0 && waited < 400; waited++) tick();
    log_on = 1'b0;
    if (log_addr.size() != count + 4) fail("probe: requests missing");

    held = 0;
    first_held = -1;
    for (int i = 0; i < log_addr.size(); i++) begin
      int block = int'(log_addr[i][47:5] - ProgramBase);
      bit is_probe = block >= 3 && block < 3 + count;
      if (log_taken[i]) begin
        if (!is_probe || log_slot[i] != 1) fail($sformatf("probe: block %0d predicted taken at slot %0d", block, log_slot[i]));
        else begin
          if (first_held < 0) first_held = block - 3;
          held++;
        end
      end else if (first_held >= 0 && is_probe) begin
        fail($sformatf("probe: block %0d not held after a held one", block));
      end
    end
    if (held < 8 || held > 24 || first_held + held != count)
      fail($sformatf("probe: %0d target registers held, from hint %0d", held, first_held));
    else
      target_entries = held;
    reg_read_word(RegControl, data);
    if (data !== 32'h01) fail($sformatf("probe: CONTROL reads %08h", data));
  endtask

  // stop fetch and let the back end retire everything
  task automatic workload_drain();
    int waited = 0;
    hints_on = 1'b0;
    workload_draining = 1'b1;
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
    ic_req_ready = 1'b0;
    await_index = -1;
    episode_on = 1'b0;
    while ((win_head != win_tail || redirect_pending || hint_addr_q.size() != 0) && waited < 4000) begin
      tick();
      waited++;
    end
    if (waited >= 4000) fail("back end did not drain");
    ticks(64);
  endtask

  // closed loop from a reset, until the given number of correct-path blocks
  task automatic workload_run(longint target_blocks, longint max_cycles);
    longint start = cycle;
    longint next_report = target_blocks / 4;
    while (correct_blocks < target_blocks && cycle - start < max_cycles) begin
      tick();
      if (correct_blocks >= next_report) begin
        $display("workload: %0d blocks on the program path, %0d redirects, cycle %0d", correct_blocks,
                 redirect_total, cycle);
        next_report += target_blocks / 4;
      end
    end
    if (correct_blocks < target_blocks)
      fail($sformatf("workload made %0d of %0d blocks in %0d cycles", correct_blocks, target_blocks, max_cycles));
  endtask

  task automatic workload_start();
    build_program();
    workload_on = 1'b1;
    workload_draining = 1'b0;
    hints_on = 1'b1;
    ready_mode = ReadyStalls;
    correct_blocks = 0;
    resteer_floor = 0;
    full_reset(8);
    idle_cycles = 0;
    offered_cycles = 0;
    ready_cycles = 0;
  endtask

  // counters against what the ports showed
  task automatic check_counters(string what);
    logic [31:0] data;
    reg_expect(RegAccepted, 32'(count_accepted), {what, " requests accepted"});
    reg_expect(RegRedirects, 32'(count_redirects), {what, " redirects"});
    reg_expect(RegDeadRetires, 32'(count_dead_retires), {what, " dead-identifier retires"});
    reg_expect(RegDeadRedirects, 32'(count_dead_redirects), {what, " dead-identifier redirects"});
    reg_expect(RegHints, 32'(count_hints), {what, " hints accepted"});
  endtask

  task automatic run_workload();
    logic [31:0] resteers, tries, dropped, status;
    longint search, table_bound, unexplained, lost;

    cycle_limit = 50000;
    build_program();
    $display("workload: probing the target registers");
    probe_target_entries();
    $display("workload: %0d target registers", target_entries);

    workload_start();
    $display("workload: program of %0d blocks and %0d branches", block_total, branch_total);
    workload_run(6000, 30000);
    workload_drain();
    workload_on = 1'b0;

    check_counters("workload");
    reg_read_word(RegResteers, resteers);
    reg_read_word(RegTries, tries);
    reg_read_word(RegDropped, dropped);
    reg_read_word(RegStatus, status);
    if (int'(status[8:2]) > 2 || int'(status[8:2]) < int'(ic_req_valid))
      fail($sformatf("STATUS %08h: identifiers in use after the drain", status));
    if (longint'(resteers) > count_accepted + 3 * count_redirects || longint'(resteers) < resteer_floor)
      fail($sformatf("%0d resteers for %0d requests, at least %0d taken exits came from the target buffer", resteers,
                     count_accepted, resteer_floor));
    if (longint'(tries) > 5 * (indirect_blocks + 3 * count_redirects))
      fail($sformatf("%0d indirect tries for %0d indirect blocks", tries, indirect_blocks));
    if (longint'(dropped) > branch_retires)
      fail($sformatf("%0d training writes dropped for %0d branch retires", dropped, branch_retires));

    search = longint'(tries) > 2 * wait_episodes ? longint'(tries) - 2 * wait_episodes : 0;
    table_bound = 2 * count_hints + 4 * direct_retires + 11 * indirect_retires;
    unexplained = idle_other - longint'(resteers) - search;
    lost = unexplained > table_bound ? unexplained - table_bound : 0;
    $display("workload: %0d blocks, %0d checked exactly, %0d redirects (%0d mispredicts, %0d waits), %0d resteers (at least %0d), %0d tries, %0d dropped",
             correct_blocks, exact_blocks, redirect_total, mispredict_redirects, wait_redirects, resteers, resteer_floor,
             tries, dropped);
    $display("workload: %0d cycles without a request: %0d reset, %0d redirect, %0d wait, %0d reserve, %0d other",
             idle_cycles, idle_reset, idle_redirect, idle_wait, idle_reserve, idle_other);
    $display("workload: other cycles less resteers and searches: %0d, table-port bound %0d (%0d hints, %0d direct, %0d indirect retires)",
             unexplained, table_bound, count_hints, direct_retires, indirect_retires);
    for (int i = 0; i < branch_total; i++) begin
      $display("workload: branch %0d class %0d at %s: %0d executions, %0d mispredicts", i, br_class[i],
               hex48(branch_address(i)), br_executions[i], br_mispredicts[i]);
      if (br_bound[i] != 0 && 100 * br_mispredicts[i] > br_bound[i] * br_executions[i])
        fail($sformatf("biased branch %0d mispredicted %0d of %0d times, more than %0d%%", i, br_mispredicts[i],
                       br_executions[i], br_bound[i]));
    end
    $display("FIGURE lost_cycles %0d", lost);
    $display("FIGURE fetch_rate_pct %0d", ready_cycles == 0 ? 0 : (100 * offered_cycles) / ready_cycles);
    $display("FIGURE redirect_latency_cycles %0d", latency_max);
  endtask

  // idle run

  task automatic run_idle();
    logic [47:0] addr;
    logic [5:0] id;
    logic [2:0] epoch;
    logic valid, taken, hint_ready, ack;
    logic [2:0] slot;
    logic [31:0] rdata;
    longint start;

    cycle_limit = 12000;
    build_program();
    workload_start();
    workload_run(400, 4000);
    workload_drain();
    workload_on = 1'b0;
    check_counters("idle");
    ticks(64);

    valid = ic_req_valid;
    addr = ic_req_addr;
    id = ic_req_id;
    epoch = ic_req_epoch;
    taken = ic_req_taken;
    slot = ic_req_exit_slot;
    hint_ready = dec_hint_ready;
    ack = reg_ack;
    rdata = reg_rdata;
    if (hint_ready !== 1'b1) fail("dec_hint_ready low with the block idle");
    start = cycle;
    $display("FIGURE idle_start_ns %0d", longint'($realtime));
    repeat (2000) begin
      tick();
      if (ic_req_valid !== valid || ic_req_addr !== addr || ic_req_id !== id || ic_req_epoch !== epoch ||
          ic_req_taken !== taken || ic_req_exit_slot !== slot || dec_hint_ready !== hint_ready ||
          reg_ack !== ack || reg_rdata !== rdata) begin
        fail("port changed while idle");
        break;
      end
    end
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    $display("idle: %0d cycles with no change at the ports", cycle - start);
  endtask

  // register-port tasks that leave the core cycle running

  function automatic void reg_start(bit write, logic [15:0] address, logic [31:0] data);
    reg_cmd_write = write;
    reg_cmd_addr = address;
    reg_cmd_data = data;
    reg_busy = 1'b1;
  endfunction

  task automatic reg_finish(output logic [31:0] result);
    int waited = 0;
    while (reg_busy && waited < 4000) begin
      tick();
      waited++;
    end
    if (reg_busy) fail($sformatf("register access to %02h did not complete", reg_cmd_addr));
    result = reg_result;
  endtask

  // core reset in mid-traffic

  task automatic run_core_reset();
    logic [31:0] data;
    longint hint_cycle;
    longint ready_rise;
    logic [47:0] hint_address;
    logic [47:0] held_address;

    cycle_limit = 15000;
    workload_start();
    workload_run(1500, 8000);

    // stall the cache so that a request is held when rst_n falls
    workload_on = 1'b0;
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
    ticks(4);
    if (ic_req_valid !== 1'b1) fail("no request held by the stalled cache before the core reset");
    held_address = ic_req_addr;

    // keep a hint offered across the reset and start a register read inside it
    $display("core_reset: asserting rst_n at cycle %0d", cycle);
    hint_address = {ProgramBase + 43'd300, 5'b00100};
    hint_addr_q.delete();
    hint_target_q.delete();
    hint_class_q.delete();
    queue_hint(hint_address, {ProgramBase + 43'd310, 5'd0}, ClassJump);
    rst_n = 1'b0;
    core_in_reset = 1'b1;

    // the request stays offered until the second edge that samples rst_n low
    tick();
    if (ic_req_valid !== 1'b1 || ic_req_addr !== held_address)
      fail($sformatf("request withdrawn before edge 2 of the core reset (valid %b, address %s)", ic_req_valid,
                     hex48(ic_req_addr)));
    tick();
    if (ic_req_valid !== 1'b0) fail("request still offered after edge 2 of the core reset");
    ready_level = 1'b1;
    tick();
    reg_start(1'b0, RegControl, '0);
    ticks(3);
    rst_n = 1'b1;
    build_program();
    workload_on = 1'b1;
    core_released();
    queue_hint(hint_address, {ProgramBase + 43'd310, 5'd0}, ClassJump);
    $display("core_reset: released at cycle %0d", cycle);

    // a retire in cycle 3 names no live block, and the first request goes at once
    ticks(2);
    be_retire_valid = 1'b1;
    be_retire_id = 6'd9;
    be_retire_branch = 1'b0;
    be_retire_last = 1'b1;
    tick();
    while (count_accepted == 0 && cycle < release_cycle + 12) tick();
    if (count_accepted == 0) fail("first request after the core reset not taken");
    ready_mode = ReadyStalls;
    if (count_dead_retires != 1) fail("retire in cycle 3 after the release not counted as dead");

    // the register read begun in reset completes after it
    reg_finish(data);
    if (data !== 32'h1F) fail($sformatf("CONTROL read begun in the core reset gives %08h", data));
    reg_start(1'b0, RegControl, '0);
    reg_finish(data);
    if (data !== 32'h1F) fail($sformatf("CONTROL read after the core reset gives %08h", data));

    // the hint offered since the reset goes in the first cycle dec_hint_ready allows
    ready_rise = -1;
    hint_cycle = -1;
    while (cycle < release_cycle + SweepCycles + 64 && hint_cycle < 0) begin
      if (dec_hint_ready === 1'b1 && ready_rise < 0) ready_rise = cycle;
      tick();
      if (hint_accepted_now) hint_cycle = cycle - 1;
    end
    if (ready_rise < 0) fail("dec_hint_ready never rose after the core reset");
    else if (hint_cycle != ready_rise)
      fail($sformatf("hint offered since reset accepted in cycle %0d, dec_hint_ready rose in %0d", hint_cycle, ready_rise));

    workload_run(1500, 8000);
    workload_drain();
    workload_on = 1'b0;
    check_counters("core_reset");
  endtask

  // register-port reset in mid-access, with the core busy

  task automatic run_reg_reset();
    logic [31:0] data;
    logic [31:0] previous;
    logic [31:0] value;

    cycle_limit = 20000;
    workload_start();
    workload_run(600, 4000);
    reg_read_word(RegResetLo, previous);

    for (int step = 0; step < 6; step++) begin
      value = step % 2 == 0 ? 32'h0F : 32'h1F;
      reg_write_word(RegResetLo, 32'h0003_0000 + 32'(step) * 32'h40);
      reg_read_word(RegControl, previous);
      reg_start(1'b1, RegControl, value);
      ticks(2 + 5 * step);
      $display("reg_reset: asserting reg_rst_n at cycle %0d, access state %0d", cycle, reg_state);
      reg_rst_n = 1'b0;
      ticks(28);
      if (reg_ack !== 1'b0) fail("reg_ack high during register-port reset");
      reg_busy = 1'b0;
      reg_start(1'b0, RegControl, '0);
      reg_rst_n = 1'b1;
      reg_finish(data);
      if (data !== previous && data !== value)
        fail($sformatf("CONTROL reads %08h after a write cut by reset, expected %08h or %08h", data, previous, value));
      reg_read_word(RegResetLo, data);
      if (data !== DefaultResetAddress[31:0])
        fail($sformatf("RESET_ADDR_LO reads %08h after a register-port reset", data));
      reg_write_word(RegControl, 32'h1F);
      workload_run(correct_blocks + 150, 2000);
    end

    workload_run(correct_blocks + 400, 4000);
    workload_drain();
    workload_on = 1'b0;
    check_counters("reg_reset");
  endtask

  // registers

  task automatic run_regs();
    logic [31:0] data;
    logic [15:0] unused_addresses [7] = '{16'h14, 16'h18, 16'h1C, 16'h40, 16'h44, 16'h80, 16'hFFFC};
    logic [15:0] counters [8] = '{RegAccepted, RegRedirects, RegResteers, RegTries, RegDropped, RegDeadRetires,
                                  RegDeadRedirects, RegHints};

    cycle_limit = 15000;
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
    full_reset(8);

    // reset values
    $display("regs: reset values");
    reg_expect(RegStatus, 32'h0000_0009, "STATUS in the sweep, two requests waiting");
    reg_expect(RegControl, 32'h0000_001F, "CONTROL reset value");
    reg_expect(RegFlush, 32'h0, "FLUSH reads zero");
    reg_expect(RegResetLo, DefaultResetAddress[31:0], "RESET_ADDR_LO reset value");
    reg_expect(RegResetHi, 32'(DefaultResetAddress[47:32]), "RESET_ADDR_HI reset value");
    foreach (counters[i]) reg_expect(counters[i], 32'h0, "counter reset value");
    foreach (unused_addresses[i]) reg_expect(unused_addresses[i], 32'h0, "unused address");
    while (cycle < release_cycle + SweepCycles + 8) tick();
    reg_expect(RegStatus, 32'h0000_0008, "STATUS after the sweep");

    // read and write
    $display("regs: write and read back");
    foreach (unused_addresses[i]) reg_write_word(unused_addresses[i], 32'hFFFF_FFFF);
    foreach (unused_addresses[i]) reg_expect(unused_addresses[i], 32'h0, "unused address after a write");
    reg_expect(RegControl, 32'h0000_001F, "CONTROL after writes elsewhere");
    reg_expect(RegResetLo, DefaultResetAddress[31:0], "RESET_ADDR_LO after writes elsewhere");
    reg_expect(RegResetHi, 32'(DefaultResetAddress[47:32]), "RESET_ADDR_HI after writes elsewhere");
    foreach (counters[i]) reg_expect(counters[i], 32'h0, "counter after writes elsewhere");
    for (int v = 0; v < 6; v++) begin
      logic [31:0] pattern = (v == 0) ? 32'h0 : (v == 1) ? 32'h15 : (v == 2) ? 32'h0A :
                             (v == 3) ? 32'hFFFF_FFE0 : (v == 4) ? 32'hFFFF_FFFF : 32'h1F;
      reg_write_word(RegControl, pattern);
      reg_expect(RegControl, pattern & 32'h1F, "CONTROL write and read");
    end
    reg_write_word(RegResetLo, 32'hFFFF_FFFF);
    reg_expect(RegResetLo, 32'hFFFF_FFFC, "RESET_ADDR_LO bits 1:0");
    reg_write_word(RegResetLo, 32'h1234_5678);
    reg_expect(RegResetLo, 32'h1234_5678, "RESET_ADDR_LO write and read");
    reg_write_word(RegResetHi, 32'hFFFF_FFFF);
    reg_expect(RegResetHi, 32'h0000_FFFF, "RESET_ADDR_HI bits 31:16");
    reg_write_word(RegResetHi, 32'h0000_A5C3);
    reg_expect(RegResetHi, 32'h0000_A5C3, "RESET_ADDR_HI write and read");
    reg_expect(RegResetLo, 32'h1234_5678, "RESET_ADDR_LO kept");
    reg_write_word(RegResetLo, DefaultResetAddress[31:0]);
    reg_write_word(RegResetHi, 32'(DefaultResetAddress[47:32]));
    reg_write_word(RegFlush, 32'h0);
    reg_expect(RegFlush, 32'h0, "FLUSH is write-only");
    reg_write_word(RegStatus, 32'hFFFF_FFFF);
    reg_expect(RegStatus, 32'h0000_0008, "STATUS is read-only");

    // counters from port events
    $display("regs: counters");
    ready_mode = ReadyCount;
    accept_left = 5;
    while (accept_left > 0) tick();
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
    ticks(4);
    be_redirect_valid = 1'b1;
    be_redirect_id = 6'd2;
    be_redirect_addr = {ProgramBase + 43'd40, 5'd0};
    be_redirect_branch = 1'b1;
    be_redirect_slot = 3'd1;
    be_redirect_taken = 1'b1;
    be_redirect_class = 3'(ClassJump);
    tick();
    ticks(8);
    be_retire_valid = 1'b1;
    be_retire_id = 6'd40;
    be_retire_branch = 1'b0;
    be_retire_last = 1'b1;
    tick();
    ticks(8);
    be_redirect_valid = 1'b1;
    be_redirect_id = 6'd50;
    be_redirect_addr = {ProgramBase + 43'd80, 5'b10000};
    be_redirect_branch = 1'b0;
    be_redirect_slot = 3'd0;
    be_redirect_taken = 1'b0;
    be_redirect_class = 3'd0;
    tick();
    ticks(8);
    queue_hint({ProgramBase + 43'd90, 5'b00100}, {ProgramBase + 43'd95, 5'd0}, ClassJump);
    queue_hint({ProgramBase + 43'd91, 5'b01000}, {ProgramBase + 43'd96, 5'd0}, ClassStaticTaken);
    queue_hint({ProgramBase + 43'd92, 5'b10100}, {ProgramBase + 43'd97, 5'd0}, ClassDynamic);
    while (hint_addr_q.size() != 0) tick();
    ticks(16);
    check_counters("regs");

    // addresses with bits 1:0 set name no register
    reg_write_word(16'h21, 32'hFFFF_FFFF);
    reg_write_word(16'h3E, 32'hFFFF_FFFF);
    reg_write_word(16'h02, 32'h0);
    reg_write_word(16'h09, 32'h0);
    reg_expect(16'h21, 32'h0, "unaligned counter address");
    reg_expect(16'h01, 32'h0, "unaligned CONTROL address");
    reg_expect(16'h0B, 32'h0, "unaligned RESET_ADDR_LO address");
    reg_expect(RegControl, 32'h1F, "CONTROL after an unaligned write");
    reg_expect(RegResetLo, DefaultResetAddress[31:0], "RESET_ADDR_LO after an unaligned write");
    check_counters("regs after unaligned writes");
    for (int i = 0; i < 8; i++) begin
      reg_write_word(counters[i], 32'hDEAD_BEEF);
      reg_expect(counters[i], 32'h0, "counter cleared by a write");
    end
    check_counters_zero();
  endtask

  task automatic check_counters_zero();
    logic [15:0] counters [8] = '{RegAccepted, RegRedirects, RegResteers, RegTries, RegDropped, RegDeadRetires,
                                  RegDeadRedirects, RegHints};
    foreach (counters[i]) reg_expect(counters[i], 32'h0, "counter after the clears");
  endtask

  // case files

  logic [47:0] exp_addr [$];
  int          exp_id [$];
  int          exp_epoch [$];
  int          exp_taken [$];
  int          exp_slot [$];
  string       case_name = "";
  int          case_count = 0;
  int          case_line = 0;

  function automatic void case_accept();
    int index = case_count;
    case_count++;
    if (exp_addr.size() == 0) begin
      fail($sformatf("case %s: extra request %0d: %s %0d %0d %0d %0d", case_name, index, hex48(accepted_addr),
                     accepted_id, accepted_epoch, accepted_taken, accepted_slot));
      return;
    end
    if (accepted_addr !== exp_addr[0] || int'(accepted_id) != exp_id[0] || int'(accepted_epoch) != exp_epoch[0] ||
        int'(accepted_taken) != exp_taken[0] || int'(accepted_slot) != exp_slot[0])
      fail($sformatf("case %s: request %0d is %s %0d %0d %0d %0d, expected %s %0d %0d %0d %0d", case_name, index,
                     hex48(accepted_addr), accepted_id, accepted_epoch, accepted_taken, accepted_slot,
                     hex48(exp_addr[0]), exp_id[0], exp_epoch[0], exp_taken[0], exp_slot[0]));
    void'(exp_addr.pop_front());
    void'(exp_id.pop_front());
    void'(exp_epoch.pop_front());
    void'(exp_taken.pop_front());
    void'(exp_slot.pop_front());
  endfunction

  function automatic bit comment_or_blank(string line);
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == "#") return 1'b1;
      if (line[i] != " " && line[i] != "\t" && line[i] != "\n" && line[i] != "\r") return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic read_expected(string path);
    int fd = $fopen(path, "r");
    string line;
    logic [47:0] address;
    int id, epoch, taken, slot;
    exp_addr.delete();
    exp_id.delete();
    exp_epoch.delete();
    exp_taken.delete();
    exp_slot.delete();
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (comment_or_blank(line)) continue;
      if ($sscanf(line, "%h %h %h %h %h", address, id, epoch, taken, slot) != 5) begin
        fail($sformatf("%s: unreadable line '%s'", path, line));
        continue;
      end
      exp_addr.push_back(address);
      exp_id.push_back(id);
      exp_epoch.push_back(epoch);
      exp_taken.push_back(taken);
      exp_slot.push_back(slot);
    end
    $fclose(fd);
  endtask

  task automatic run_case(string name);
    string path = {"tests/cases/", name, ".cmd"};
    int fd;
    string line;
    string word;
    logic [47:0] a, b;
    int n, c, d, e, f, g, h;
    int waited;
    int expected_total;
    bit ended = 1'b0;

    case_name = name;
    subcase = name;
    case_count = 0;
    case_line = 0;
    read_expected({"tests/cases/", name, ".exp"});
    expected_total = exp_addr.size();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("cannot open %s", path));
      subcase = "";
      return;
    end
    case_on = 1'b1;
    while (!ended && $fgets(line, fd) != 0) begin
      case_line++;
      if (comment_or_blank(line)) continue;
      void'($sscanf(line, "%s", word));
      case (word)
        "reset": begin
          ready_mode = ReadyLevel;
          ready_level = 1'b0;
          hint_addr_q.delete();
          hint_target_q.delete();
          hint_class_q.delete();
          full_reset(8);
          ticks(300);
        end
        "ready": begin
          if ($sscanf(line, "%s %h", word, n) != 2) fail($sformatf("%s line %0d unreadable", path, case_line));
          ready_mode = ReadyLevel;
          ready_level = n != 0;
          ic_req_ready = ready_level;
        end
        "wait": begin
          if ($sscanf(line, "%s %h", word, n) != 2) fail($sformatf("%s line %0d unreadable", path, case_line));
          ticks(n);
        end
        "accept": begin
          if ($sscanf(line, "%s %h", word, n) != 2) fail($sformatf("%s line %0d unreadable", path, case_line));
          ready_mode = ReadyCount;
          accept_left = n;
          ic_req_ready = accept_left > 0;
          waited = 0;
          while (accept_left > 0 && waited < 3000) begin
            tick();
            waited++;
          end
          if (accept_left > 0) fail($sformatf("case %s line %0d: %0d requests never offered", name, case_line, accept_left));
          ready_mode = ReadyLevel;
          ready_level = 1'b0;
          ic_req_ready = 1'b0;
        end
        "hint": begin
          if ($sscanf(line, "%s %h %h %h", word, a, b, c) != 4) fail($sformatf("%s line %0d unreadable", path, case_line));
          queue_hint(a, b, c);
          dec_hint_valid = 1'b1;
          dec_hint_addr = a;
          dec_hint_target = b;
          dec_hint_class = 3'(c);
          waited = 0;
          while (hint_addr_q.size() != 0 && waited < 3000) begin
            tick();
            waited++;
          end
          if (hint_addr_q.size() != 0) fail($sformatf("case %s line %0d: hint never accepted", name, case_line));
          dec_hint_valid = 1'b0;
        end
        "redirect": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h", word, c, a, d, e, f, g) != 7)
            fail($sformatf("%s line %0d unreadable", path, case_line));
          be_redirect_valid = 1'b1;
          be_redirect_id = 6'(c);
          be_redirect_addr = a;
          be_redirect_branch = d != 0;
          be_redirect_slot = 3'(e);
          be_redirect_taken = f != 0;
          be_redirect_class = 3'(g);
          tick();
        end
        "retire": begin
          if ($sscanf(line, "%s %h %h %h %h %h %h %h", word, c, d, a, e, b, f, g) != 8)
            fail($sformatf("%s line %0d unreadable", path, case_line));
          be_retire_valid = 1'b1;
          be_retire_id = 6'(c);
          be_retire_branch = d != 0;
          be_retire_addr = a;
          be_retire_taken = e != 0;
          be_retire_target = b;
          be_retire_class = 3'(f);
          be_retire_last = g != 0;
          tick();
        end
        "regwrite": begin
          logic [31:0] data;
          if ($sscanf(line, "%s %h %h", word, c, data) != 3) fail($sformatf("%s line %0d unreadable", path, case_line));
          reg_write_word(16'(c), data);
        end
        "regread": begin
          logic [31:0] data;
          if ($sscanf(line, "%s %h %h", word, c, data) != 3) fail($sformatf("%s line %0d unreadable", path, case_line));
          reg_expect(16'(c), data, $sformatf("case %s line %0d", name, case_line));
        end
        "latency": begin
          if ($sscanf(line, "%s %h", word, n) != 2) fail($sformatf("%s line %0d unreadable", path, case_line));
          latency_exact = n;
        end
        "end": begin
          ticks(40);
          ended = 1'b1;
        end
        default: fail($sformatf("%s line %0d: unknown command '%s'", path, case_line, word));
      endcase
    end
    $fclose(fd);
    if (!ended) fail($sformatf("%s has no end command", path));
    if (exp_addr.size() != 0)
      fail($sformatf("case %s: %0d of %0d expected requests missing, next %s %0d", name, exp_addr.size(),
                     expected_total, hex48(exp_addr[0]), exp_id[0]));
    if (latency_exact >= 0) fail($sformatf("case %s: latency expectation left unchecked", name));
    latency_exact = -1;
    case_on = 1'b0;
    if (errors == 0) $display("cases: %s %0d requests passed", name, case_count);
    else $display("cases: %s %0d requests checked, errors so far", name, case_count);
    subcase = "";
  endtask

  task automatic run_cases();
    int fd;
    string line;
    string name;
    int run = 0;

    cycle_limit = 40000;
    fd = $fopen("tests/cases/cases.lst", "r");
    if (fd == 0) begin
      fail("cannot open tests/cases/cases.lst");
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (comment_or_blank(line)) continue;
      void'($sscanf(line, "%s", name));
      if (name.len() > 4 && name.substr(name.len() - 4, name.len() - 1) == ".cmd")
        name = name.substr(0, name.len() - 5);
      run_case(name);
      run++;
    end
    $fclose(fd);
    if (run == 0) fail("tests/cases/cases.lst names no case");
    $display("cases: %0d cases replayed", run);
  endtask

  // directed cases

  // code region of the directed cases, clear of the reset address
  localparam logic [42:0] DirectedBase = 43'h2000;

  function automatic logic [47:0] code(int block, int slot);
    return slot_in_block(DirectedBase + 43'(block), slot);
  endfunction

  task automatic begin_subcase(string name);
    subcase = name;
    subcase_errors = errors;
    $display("directed: %s", name);
  endtask

  task automatic end_subcase();
    if (errors == subcase_errors) begin
      subcases_passed++;
      $display("directed: %s passed", subcase);
    end else begin
      subcases_failed++;
      $display("directed: %s FAILED", subcase);
    end
    subcase = "";
  endtask

  // both resets, then wait until hints are taken
  task automatic fresh_start();
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
    hint_addr_q.delete();
    hint_target_q.delete();
    hint_class_q.delete();
    full_reset(8);
    while (cycle < release_cycle + SweepCycles + 6) tick();
  endtask

  // offer one hint, then give the prefill time to land
  task automatic hint(logic [47:0] address, logic [47:0] target, int class_code);
    int waited = 0;
    queue_hint(address, target, class_code);
    while (hint_addr_q.size() != 0 && waited < 2000) begin
      tick();
      waited++;
    end
    if (hint_addr_q.size() != 0) fail($sformatf("hint %s never accepted", hex48(address)));
    ticks(12);
  endtask

  // an identifier that no block uses
  function automatic int free_identifier();
    int candidate = (last_shown_id + 40) % 64;
    while (id_live[candidate]) candidate = (candidate + 1) % 64;
    return candidate;
  endfunction

  task automatic redirect(int id, logic [47:0] address, bit is_branch = 1'b0, int slot = 0, bit taken = 1'b0,
                          int class_code = 0);
    be_redirect_valid = 1'b1;
    be_redirect_id = 6'(id);
    be_redirect_addr = address;
    be_redirect_branch = is_branch;
    be_redirect_slot = 3'(slot);
    be_redirect_taken = taken;
    be_redirect_class = 3'(class_code);
    tick();
  endtask

  // restart fetch with a redirect that names a free identifier (history and return stack cleared)
  task automatic restart(logic [47:0] address);
    redirect(free_identifier(), address);
    ticks(3);
  endtask

  task automatic retire(int id, bit is_branch = 1'b0, logic [47:0] address = '0, bit taken = 1'b0,
                        logic [47:0] target = '0, int class_code = 0, bit last = 1'b1);
    be_retire_valid = 1'b1;
    be_retire_id = 6'(id);
    be_retire_branch = is_branch;
    be_retire_addr = address;
    be_retire_taken = taken;
    be_retire_target = target;
    be_retire_class = 3'(class_code);
    be_retire_last = last;
    tick();
  endtask

  // retire every accepted block without training, oldest first
  task automatic retire_all();
    int ids [$] = live_order;
    foreach (ids[i]) retire(ids[i]);
    ticks(8);
  endtask

  // accept the given number of requests into the log
  task automatic fetch(int count);
    int waited = 0;
    log_clear();
    log_on = 1'b1;
    ready_mode = ReadyCount;
    accept_left = count;
    while (accept_left > 0 && waited < 3000) begin
      tick();
      waited++;
    end
    if (accept_left > 0) fail($sformatf("%0d of %0d requests never came", accept_left, count));
    log_on = 1'b0;
    ready_mode = ReadyLevel;
    ready_level = 1'b0;
  endtask

  // offer the port for a while and count what comes
  task automatic quiet(int cycles, output int count);
    log_clear();
    log_on = 1'b1;
    ready_mode = ReadyLevel;
    ready_level = 1'b1;
    ticks(cycles);
    ready_level = 1'b0;
    tick();
    log_on = 1'b0;
    count = log_addr.size();
  endtask

  function automatic void expect_request(int index, logic [47:0] address, bit taken, int slot, string what);
    if (index >= log_addr.size()) begin
      fail($sformatf("%s: request %0d missing, expected %s", what, index, hex48(address)));
      return;
    end
    if (log_addr[index] !== address || log_taken[index] !== taken || (taken && log_slot[index] != slot))
      fail($sformatf("%s: request %0d is %s taken %0d slot %0d, expected %s taken %0d slot %0d", what, index,
                     hex48(log_addr[index]), log_taken[index], log_slot[index], hex48(address), taken, slot));
  endfunction

  task automatic expect_register(logic [15:0] address, logic [31:0] value, string what);
    reg_expect(address, value, what);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    reg_write_word(address, value);
  endtask

  // R1: a branch only the target buffer holds leaves with its request
  task automatic case_r1();
    begin_subcase("R1 target-buffer exit slot registered with the request");
    fresh_start();
    hint(code(0, 1), code(10, 0), ClassStaticTaken);
    write_register(RegFlush, 32'h1);
    restart(code(0, 0));
    fetch(3);
    expect_request(0, code(0, 0), 1'b1, 1, "R1");
    expect_request(1, code(10, 0), 1'b0, 0, "R1");
    expect_request(2, code(11, 0), 1'b0, 0, "R1");
    expect_register(RegResteers, 32'd1, "R1 one resteer");
    end_subcase();
  endtask

  // R2: a target-register call that F2 overrides leaves the return stack alone
  task automatic case_r2();
    begin_subcase("R2 return stack after a dropped target-register call");
    fresh_start();
    for (int k = 0; k < 4; k++) hint(code(4 * k, 0), code(4 * k + 4, 0), ClassCall);
    hint(code(16, 1), code(20, 0), ClassStaticTaken);
    hint(code(20, 0), '0, ClassReturn);
    for (int k = 1; k < 4; k++) hint(code(4 * k, 3), '0, ClassReturn);
    write_register(RegFlush, 32'h1);
    hint(code(16, 4), code(30, 0), ClassCall);
    restart(code(0, 0));
    fetch(11);
    for (int k = 0; k < 4; k++) expect_request(k, code(4 * k, 0), 1'b1, 0, "R2 call");
    expect_request(4, code(16, 0), 1'b1, 1, "R2 override");
    expect_request(5, code(20, 0), 1'b1, 0, "R2 first return");
    for (int k = 3; k >= 1; k--) expect_request(9 - k, code(4 * k, 3), 1'b1, 3, "R2 return");
    expect_request(9, code(0, 3), 1'b0, 0, "R2 end of chain");
    expect_request(10, code(1, 0), 1'b0, 0, "R2 after the chain");
    end_subcase();
  endtask

  // R3: a taken-predicted branch that falls through resumes after its slot
  task automatic case_r3();
    begin_subcase("R3 resumption inside a bundle");
    fresh_start();
    for (int slot = 0; slot < 3; slot++) begin
      int block = 10 * slot;
      int count;
      hint(code(block, slot), code(block + 5, 0), ClassStaticTaken);
      restart(code(block, 0));
      fetch(1);
      expect_request(0, code(block, 0), 1'b1, slot, "R3 prediction");
      redirect(log_id[0], code(block, slot + 1), 1'b1, slot, 1'b0, ClassStaticTaken);
      fetch(2);
      expect_request(0, code(block, slot + 1), 1'b0, 0, "R3 resumption");
      expect_request(1, code(block + 1, 0), 1'b0, 0, "R3 successor");
      retire_all();
    end
    expect_register(RegRedirects, 32'd6, "R3 one redirect for each branch");
    end_subcase();
  endtask

  // R4: an indirect branch trained to a second target is predicted by try 1
  task automatic case_r4();
    begin_subcase("R4 indirect target from a virtual branch");
    fresh_start();
    restart(code(0, 0));
    fetch(1);
    retire(log_id[0], 1'b1, code(0, 2), 1'b1, code(20, 0), ClassIndirect);
    ticks(30);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 2, "R4 first target");
    expect_request(1, code(20, 0), 1'b0, 0, "R4 first target");
    retire(log_id[0], 1'b1, code(0, 2), 1'b1, code(40, 0), ClassIndirect);
    retire(log_id[1]);
    ticks(40);
    write_register(RegTries, 32'h0);
    redirect(free_identifier(), code(0, 0));
    tick();
    log_clear();
    log_on = 1'b1;
    set_ready(1'b1);
    ticks(12);
    set_ready(1'b0);
    log_on = 1'b0;
    expect_request(0, code(0, 0), 1'b1, 2, "R4 second target");
    expect_request(1, code(40, 0), 1'b0, 0, "R4 second target");
    if (log_cycle.size() == 2 && log_cycle[1] - log_cycle[0] != 4)
      fail($sformatf("R4: try-1 target offered %0d cycles after the indirect block, expected 4", log_cycle[1] - log_cycle[0]));
    expect_register(RegTries, 32'd3, "R4 search cycles of a try-1 prediction");
    end_subcase();
  endtask

  // R5: retires of two blocks that share a bimodal row both land
  task automatic case_r5();
    begin_subcase("R5 counter updates merged in one row");
    fresh_start();
    for (int round = 0; round < 2; round++) begin
      restart(code(0, 0));
      fetch(2);
      expect_request(0, code(0, 0), 1'b0, 0, "R5 untrained");
      expect_request(1, code(1, 0), 1'b0, 0, "R5 untrained");
      retire(log_id[0], 1'b1, code(0, 1), 1'b1, code(8, 0), ClassDynamic);
      retire(log_id[1], 1'b1, code(1, 2), 1'b1, code(9, 0), ClassDynamic);
      ticks(40);
    end
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 1, "R5 first block");
    expect_request(1, code(8, 0), 1'b0, 0, "R5 first block target");
    restart(code(1, 0));
    fetch(2);
    expect_request(0, code(1, 0), 1'b1, 2, "R5 second block");
    expect_request(1, code(9, 0), 1'b0, 0, "R5 second block target");
    expect_register(RegDropped, 32'd0, "R5 merged rows drop nothing");
    end_subcase();
  endtask

  // R6: the redirect block is indexed with the history that the redirect repairs
  task automatic history_round(bit redirect_taken, bit outcome, bit check, bit expected);
    restart(code(0, 0));
    fetch(1);
    redirect(log_id[0], code(32, 0), 1'b1, 0, redirect_taken, ClassDynamic);
    fetch(1);
    if (check) begin
      expect_request(0, code(32, 0), expected, 1, $sformatf("R6 history %0d", redirect_taken));
    end else begin
      retire(live_order[0]);
      retire(log_id[0], 1'b1, code(32, 1), outcome, code(40, 0), ClassDynamic);
      ticks(40);
    end
  endtask

  task automatic case_r6();
    begin_subcase("R6 redirect block indexed with the repaired history");
    fresh_start();
    history_round(1'b1, 1'b1, 1'b0, 1'b0);
    history_round(1'b1, 1'b1, 1'b0, 1'b0);
    history_round(1'b0, 1'b0, 1'b0, 1'b0);
    history_round(1'b1, 1'b0, 1'b1, 1'b1);
    history_round(1'b0, 1'b0, 1'b1, 1'b0);
    end_subcase();
  endtask

  // R7: a hint repeated in a loop keeps one way, and the other branches of the set stay
  task automatic case_r7();
    begin_subcase("R7 repeated prefill keeps one way");
    fresh_start();
    for (int k = 1; k < 4; k++) hint(code(256 * k, k + 1), code(256 * k + 8, 0), ClassJump);
    for (int k = 0; k < 6; k++) hint(code(0, 1), code(8, 0), ClassJump);
    write_register(RegFlush, 32'h1);
    for (int k = 0; k < 4; k++) begin
      restart(code(256 * k, 0));
      fetch(2);
      expect_request(0, code(256 * k, 0), 1'b1, k == 0 ? 1 : k + 1, "R7 way kept");
      expect_request(1, code(256 * k + 8, 0), 1'b0, 0, "R7 target");
      retire_all();
    end
    end_subcase();
  endtask

  // R8: retire trains the target register by address after rotation reused the entry
  task automatic case_r8();
    begin_subcase("R8 target-register training by address");
    fresh_start();
    write_register(RegControl, 32'h01);
    hint(code(0, 2), code(8, 0), ClassDynamic);
    restart(code(0, 0));
    fetch(1);
    expect_request(0, code(0, 0), 1'b1, 2, "R8 counter 2 votes taken");
    for (int k = 1; k <= target_entries; k++) hint(code(16 * k, 1), code(16 * k + 8, 0), ClassDynamic);
    retire(log_id[0], 1'b1, code(0, 2), 1'b0, '0, ClassDynamic);
    ticks(20);
    restart(code(16 * target_entries, 0));
    fetch(1);
    expect_request(0, code(16 * target_entries, 0), 1'b1, 1, "R8 entry reused by rotation keeps its counter");
    retire(log_id[0], 1'b1, code(16 * target_entries, 1), 1'b0, '0, ClassDynamic);
    ticks(20);
    restart(code(16 * target_entries, 0));
    fetch(1);
    expect_request(0, code(16 * target_entries, 0), 1'b0, 0, "R8 training by address moves the counter");
    end_subcase();
  endtask

  // R9: the direction tables rule a dynamic branch that both predictors hold
  task automatic case_r9();
    begin_subcase("R9 direction tables over the target-register vote");
    fresh_start();
    hint(code(0, 4), code(8, 0), ClassDynamic);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b0, 0, "R9 tables say not taken");
    expect_request(1, code(1, 0), 1'b0, 0, "R9 fall-through");
    expect_register(RegResteers, 32'd1, "R9 one resteer to the fall-through");
    write_register(RegControl, 32'h1D);
    restart(code(0, 0));
    fetch(1);
    expect_request(0, code(0, 0), 1'b1, 4, "R9 direction disabled, target-register counter");
    write_register(RegControl, 32'h1F);
    end_subcase();
  endtask

  // R10: redirect latency with the request buffer full and with writes pending
  task automatic case_r10();
    begin_subcase("R10 redirect latency under stalls and writes");
    fresh_start();
    for (int offset = 0; offset < 8; offset++) begin
      restart(code(0, 0));
      fetch(6);
      ticks(10);
      for (int k = 0; k < 6; k++) retire(log_id[k], 1'b1, code(k, 1 + k % 4), 1'b1, code(100 + 8 * k, 0), ClassDynamic);
      ticks(offset);
      redirect(live_order.size() != 0 ? live_order[live_order.size() - 1] : free_identifier(), code(200 + offset, 0));
      ticks(8);
      retire_all();
      write_register(RegFlush, 32'h2);
      ticks(300);
    end
    end_subcase();
  endtask

  // R11 and S2: redirects at the identifier limit
  task automatic case_r11();
    int count;
    int youngest;
    logic [31:0] status;
    begin_subcase("R11 and S2 redirects at the identifier limit");
    fresh_start();
    restart(code(0, 0));
    quiet(120, count);
    if (count != 57) fail($sformatf("R11: %0d blocks issued before the reserve, expected 57", count));
    reg_read_word(RegStatus, status);
    if (status[8:2] != 7'd57) fail($sformatf("R11: STATUS %08h, expected 57 identifiers in use", status));
    for (int k = 0; k < NamedLiveLimit; k++) begin
      youngest = live_order[live_order.size() - 1];
      redirect(youngest, code(300 + 10 * k, 0), 1'b1, 5, 1'b1, ClassJump);
      quiet(20, count);
      if (count != 1) fail($sformatf("R11: %0d requests after redirect %0d at the limit, expected 1", count, k));
    end
    for (int k = 0; k < 10; k++) retire(live_order[0]);
    quiet(30, count);
    if (count != 7) fail($sformatf("R11: %0d requests after ten retires, expected 7", count));
    redirect(live_order[0], code(400, 0), 1'b1, 5, 1'b1, ClassJump);
    quiet(30, count);
    if (count < 20) fail($sformatf("R11: %0d requests after a redirect to an old block", count));
    retire_all();
    ticks(20);
    reg_read_word(RegStatus, status);
    if (status[8:2] > 7'd2) fail($sformatf("R11: STATUS %08h after every retire", status));
    expect_register(RegDeadRedirects, 32'd1, "R11 only the first restart names a free identifier");
    end_subcase();
  endtask

  // R12: long straight-line code retires with one branch-free retire per block
  task automatic case_r12();
    int retired = 0;
    longint idle = 0;
    longint start;
    begin_subcase("R12 straight-line code frees its identifiers");
    fresh_start();
    restart(code(0, 0));
    ready_mode = ReadyLevel;
    ready_level = 1'b1;
    log_clear();
    log_on = 1'b1;
    start = cycle;
    while (log_addr.size() < 200 && cycle - start < 1000) begin
      if (retired < log_id.size() && cycle >= log_cycle[retired] + 10) begin
        retire(log_id[retired]);
        retired++;
      end else begin
        tick();
      end
      if (cycle > start + 6 && !ic_req_valid) idle++;
    end
    log_on = 1'b0;
    ready_level = 1'b0;
    if (log_addr.size() < 200) fail($sformatf("R12: %0d blocks in 1000 cycles", log_addr.size()));
    for (int k = 0; k < 200 && k < log_addr.size(); k++)
      if (log_addr[k] !== code(k, 0) || log_taken[k]) fail($sformatf("R12: block %0d at %s", k, hex48(log_addr[k])));
    if (idle != 0) fail($sformatf("R12: %0d cycles without a request in straight-line code", idle));
    retire_all();
    expect_register(RegDeadRetires, 32'd0, "R12 no dead retire");
    end_subcase();
  endtask

  // R13: a core reset taken while idle leaves nothing behind
  task automatic case_r13();
    begin_subcase("R13 core reset while idle");
    fresh_start();
    hint(code(0, 1), code(8, 0), ClassStaticTaken);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 1, "R13 before the reset");
    retire_all();
    ticks(60);
    core_reset(4);
    while (cycle < release_cycle + SweepCycles + 2) tick();
    if (dec_hint_ready !== 1'b1) fail("R13: dec_hint_ready not high in cycle 259 after the release");
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b0, 0, "R13 target registers and tables cleared");
    expect_request(1, code(1, 0), 1'b0, 0, "R13 sequential");
    end_subcase();
  endtask

  // R14: core and register-port resets stepped across reads and writes
  task automatic case_r14();
    logic [31:0] data;
    begin_subcase("R14 resets across register accesses");
    fresh_start();
    for (int step = 0; step < 8; step++) begin
      write_register(RegControl, 32'h1B);
      reg_start(1'b0, RegControl, '0);
      ticks(3 * step);
      core_reset(5);
      reg_finish(data);
      if (data !== 32'h1B && data !== 32'h1F) fail($sformatf("R14: read across a core reset gives %08h", data));
      reg_start(1'b1, RegControl, 32'h15);
      ticks(3 * step);
      core_reset(5);
      reg_finish(data);
      reg_read_word(RegControl, data);
      if (data !== 32'h15 && data !== 32'h1F) fail($sformatf("R14: write across a core reset leaves %08h", data));
    end
    write_register(RegControl, 32'h0E);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ticks(2);
    reg_start(1'b0, RegControl, '0);
    ticks(40);
    if (!reg_busy) fail("R14: access begun in core reset completed before the release");
    rst_n = 1'b1;
    core_released();
    reg_finish(data);
    if (data !== 32'h1F) fail($sformatf("R14: access begun in core reset reads %08h", data));
    write_register(RegControl, 32'h1F);
    for (int step = 0; step < 6; step++) begin
      logic [31:0] previous;
      reg_read_word(RegControl, previous);
      reg_start(1'b1, RegControl, 32'h17 - 32'(step));
      ticks(2 + 3 * step);
      reg_rst_n = 1'b0;
      ticks(24);
      reg_busy = 1'b0;
      reg_rst_n = 1'b1;
      ticks(2);
      reg_read_word(RegControl, data);
      if (data !== previous && data !== 32'h17 - 32'(step))
        fail($sformatf("R14: write cut by a register-port reset leaves %08h", data));
      expect_register(RegResetLo, DefaultResetAddress[31:0], "R14 reset address after a register-port reset");
    end
    write_register(RegControl, 32'h1F);
    end_subcase();
  endtask

  // R15: a retire and a redirect meet on the in-flight queue at the limit
  task automatic case_r15();
    int count;
    int oldest;
    begin_subcase("R15 retire and redirect on the in-flight queue");
    fresh_start();
    restart(code(0, 0));
    quiet(120, count);
    oldest = live_order[0];
    be_retire_valid = 1'b1;
    be_retire_id = 6'(oldest);
    be_retire_branch = 1'b0;
    be_retire_last = 1'b1;
    redirect(live_order[live_order.size() - 1], code(300, 0), 1'b1, 5, 1'b1, ClassJump);
    quiet(30, count);
    if (count != 1) fail($sformatf("R15: %0d requests after the redirect at the limit, expected 1", count));
    oldest = live_order[0];
    be_retire_valid = 1'b1;
    be_retire_id = 6'(oldest);
    be_retire_branch = 1'b0;
    be_retire_last = 1'b1;
    redirect(oldest, code(400, 0), 1'b1, 5, 1'b1, ClassJump);
    for (int round = 0; round < 6; round++) begin
      quiet(15, count);
      if (count < 10) fail($sformatf("R15: %0d requests in round %0d after the identifiers came back", count, round));
      retire_all();
    end
    expect_register(RegDeadRetires, 32'd0, "R15 no dead retire");
    expect_register(RegDeadRedirects, 32'd1, "R15 only the restart names a free identifier");
    end_subcase();
  endtask

  task automatic set_ready(bit level);
    ready_mode = ReadyLevel;
    ready_level = level;
    ic_req_ready = level;
  endtask

  // R16: epochs of requests taken around a redirect
  task automatic case_r16();
    begin_subcase("R16 epochs around redirects");
    fresh_start();
    for (int pattern = 0; pattern < 4; pattern++) begin
      restart(code(0, 0));
      fetch(1);
      ticks(4);
      be_redirect_valid = 1'b1;
      be_redirect_id = 6'(log_id[0]);
      be_redirect_addr = code(50 + pattern, 0);
      be_redirect_branch = 1'b0;
      set_ready(pattern[0]);
      tick();
      set_ready(pattern[1]);
      tick();
      set_ready(1'b0);
      ticks(3);
      fetch(1);
      expect_request(0, code(50 + pattern, 0), 1'b0, 0, "R16 redirect block");
      retire_all();
    end
    for (int gap = 1; gap <= 2; gap++) begin
      restart(code(0, 0));
      fetch(1);
      redirect(log_id[0], code(60, 0));
      ticks(gap - 1);
      redirect(log_id[0], code(70 + gap, 0));
      ticks(5);
      fetch(1);
      expect_request(0, code(70 + gap, 0), 1'b0, 0, "R16 later redirect replaces the earlier");
      retire_all();
    end
    end_subcase();
  endtask

  // R17: the sweep clears every table after a reset and after a flush
  task automatic case_r17();
    logic [31:0] status;
    longint written;
    longint accepted;
    begin_subcase("R17 sweep clears the tables");
    fresh_start();
    hint(code(0, 1), code(8, 0), ClassStaticTaken);
    core_reset(6);
    while (cycle < release_cycle + SweepCycles + 6) tick();
    restart(code(0, 0));
    fetch(1);
    expect_request(0, code(0, 0), 1'b0, 0, "R17 after a core reset");
    retire_all();
    hint(code(0, 1), code(8, 0), ClassStaticTaken);
    write_register(RegFlush, 32'h3);
    written = cycle;
    reg_read_word(RegStatus, status);
    if (status[0] !== 1'b1) fail($sformatf("R17: STATUS %08h right after a table flush", status));
    queue_hint(code(40, 1), code(48, 0), ClassJump);
    accepted = -1;
    while (cycle < written + 400 && accepted < 0) begin
      tick();
      if (hint_accepted_now) accepted = cycle;
    end
    if (accepted < 0 || accepted < written + 200)
      fail($sformatf("R17: hint taken %0d cycles after the flush write, inside its sweep", accepted - written));
    reg_read_word(RegStatus, status);
    if (status[0] !== 1'b0) fail($sformatf("R17: STATUS %08h after the flush sweep", status));
    restart(code(0, 0));
    fetch(1);
    expect_request(0, code(0, 0), 1'b0, 0, "R17 after a table flush");
    end_subcase();
  endtask

  // R19: stale state after searches, flushes and held reads
  task automatic case_r19();
    int count;
    int indirect_id;
    logic [31:0] status;
    begin_subcase("R19 redirects in searches, flush in traffic, stall after a read");
    fresh_start();
    hint(code(0, 2), code(20, 0), ClassIndirect);
    hint(code(12, 3), code(30, 0), ClassStaticTaken);
    write_register(RegFlush, 32'h1);
    write_register(RegTries, 32'h0);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 2, "R19 indirect block");
    expect_request(1, code(20, 0), 1'b0, 0, "R19 entry's own target after a failed search");
    indirect_id = log_id[0];
    reg_read_word(RegStatus, status);
    if (status[1] !== 1'b0) fail($sformatf("R19: STATUS %08h after a failed search", status));
    expect_register(RegTries, 32'd3, "R19 search failing at try 1");
    redirect(indirect_id, code(50, 0), 1'b1, 2, 1'b1, ClassIndirect);
    fetch(1);
    expect_request(0, code(50, 0), 1'b0, 0, "R19 redirect after the failed search");
    reg_read_word(RegStatus, status);
    if (status[1] !== 1'b0) fail($sformatf("R19: STATUS %08h after the redirect", status));
    retire_all();
    for (int offset = 0; offset < 5; offset++) begin
      restart(code(0, 0));
      fetch(1);
      ticks(offset);
      redirect(log_id[0], code(60 + offset, 0), 1'b1, 2, 1'b1, ClassIndirect);
      fetch(1);
      expect_request(0, code(60 + offset, 0), 1'b0, 0, "R19 redirect in a search");
      retire_all();
    end

    // a block held in F1 uses the copy of the rows it read
    restart(code(10, 0));
    ticks(20);
    fetch(4);
    expect_request(0, code(10, 0), 1'b0, 0, "R19 held read");
    expect_request(1, code(11, 0), 1'b0, 0, "R19 held read");
    expect_request(2, code(12, 0), 1'b1, 3, "R19 held read");
    expect_request(3, code(30, 0), 1'b0, 0, "R19 held read");
    retire_all();

    // a flush of everything in the middle of traffic
    restart(code(100, 0));
    set_ready(1'b1);
    ticks(10);
    reg_start(1'b1, RegFlush, 32'h7);
    for (int k = 0; k < 30; k++) begin
      tick();
      if (live_order.size() > 20) retire(live_order[0]);
    end
    set_ready(1'b0);
    retire_all();
    ticks(300);
    restart(code(12, 0));
    fetch(1);
    expect_request(0, code(12, 0), 1'b0, 0, "R19 flush removed the target-buffer entry");
    end_subcase();
  endtask

  // R20: the first cycles after each reset
  task automatic case_r20();
    begin_subcase("R20 first fetch and back-end inputs after reset");
    fresh_start();
    write_register(RegResetLo, 32'h0045_6783);
    write_register(RegResetHi, 32'h0000_0012);
    core_reset(5);
    fetch(1);
    expect_request(0, 48'h0012_0045_6780, 1'b0, 0, "R20 reset address register");
    reg_rst_n = 1'b0;
    ticks(24);
    reg_rst_n = 1'b1;
    ticks(4);
    expect_register(RegResetLo, DefaultResetAddress[31:0], "R20 reset address after reg_rst_n");
    expect_register(RegResetHi, 32'h0, "R20 reset address after reg_rst_n");
    core_reset(5);
    fetch(1);
    expect_request(0, DefaultResetAddress, 1'b0, 0, "R20 default reset address");

    // back-end inputs in cycles 1 to 3 after the release
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ticks(5);
    rst_n = 1'b1;
    core_released();
    retire(3);
    redirect(0, code(70, 0));
    be_retire_valid = 1'b1;
    be_retire_id = 6'd5;
    be_retire_branch = 1'b0;
    be_retire_last = 1'b1;
    redirect(7, code(80, 0));
    ticks(6);
    fetch(1);
    expect_request(0, code(80, 0), 1'b0, 0, "R20 redirect in cycle 3");
    if (log_id[0] != 0 || log_epoch[0] != 1) fail($sformatf("R20: cycle-3 redirect block has id %0d epoch %0d", log_id[0], log_epoch[0]));
    expect_register(RegRedirects, 32'd1, "R20 only the cycle-3 redirect");
    expect_register(RegDeadRedirects, 32'd1, "R20 cycle-3 redirect names a free identifier");
    expect_register(RegDeadRetires, 32'd1, "R20 only the cycle-3 retire");
    end_subcase();
  endtask

  // R22: target-register hits follow each other with no bubble
  task automatic case_r22();
    begin_subcase("R22 and R18 zero-bubble loop with scan_in toggling");
    fresh_start();
    for (int k = 0; k < 4; k++) hint(code(4 * k, 5), code(4 * ((k + 1) % 4), 0), ClassJump);
    restart(code(0, 0));
    log_clear();
    log_on = 1'b1;
    set_ready(1'b1);
    for (int k = 0; k < 40; k++) begin
      scan_in = 8'(draw(256));
      tick();
    end
    set_ready(1'b0);
    scan_in = 8'h00;
    tick();
    log_on = 1'b0;
    if (log_addr.size() < 36) fail($sformatf("R22: %0d requests in 40 cycles", log_addr.size()));
    for (int k = 0; k < log_addr.size(); k++) begin
      expect_request(k, code(4 * (k % 4), 0), 1'b1, 5, "R22 loop");
      if (k > 0 && log_cycle[k] != log_cycle[k - 1] + 1) fail($sformatf("R22: bubble before request %0d", k));
    end
    end_subcase();
  endtask

  // S1: a redirect naming a free identifier restarts with a clear return stack
  task automatic case_s1();
    begin_subcase("S1 redirect naming a free identifier");
    fresh_start();
    hint(code(0, 1), code(10, 0), ClassCall);
    hint(code(20, 0), '0, ClassReturn);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 1, "S1 call");
    redirect(log_id[1], code(20, 0));
    fetch(2);
    expect_request(0, code(20, 0), 1'b1, 0, "S1 live redirect keeps the pushed return");
    expect_request(1, code(0, 3), 1'b0, 0, "S1 return address");
    restart(code(0, 0));
    fetch(2);
    redirect(free_identifier(), code(20, 0));
    fetch(2);
    expect_request(0, code(20, 0), 1'b0, 0, "S1 free redirect clears the return stack");
    expect_request(1, code(21, 0), 1'b0, 0, "S1 sequential");
    expect_register(RegDeadRedirects, 32'd3, "S1 free redirects counted");
    end_subcase();
  endtask

  // CONTROL enables and the history and return-stack clear
  task automatic case_enables();
    begin_subcase("CONTROL enables and FLUSH[2]");
    fresh_start();
    hint(code(0, 1), code(10, 0), ClassCall);
    hint(code(10, 0), '0, ClassReturn);
    hint(code(20, 2), code(30, 0), ClassIndirect);
    hint(code(40, 4), code(50, 0), ClassJump);

    // target registers and target buffer
    write_register(RegControl, 32'h1C);
    restart(code(40, 0));
    fetch(1);
    expect_request(0, code(40, 0), 1'b0, 0, "neither predictor enabled");
    write_register(RegControl, 32'h1D);
    restart(code(40, 0));
    fetch(2);
    expect_request(0, code(40, 0), 1'b1, 4, "target registers only");
    expect_request(1, code(50, 0), 1'b0, 0, "target registers only");

    // return stack
    write_register(RegControl, 32'h17);
    restart(code(0, 0));
    fetch(3);
    expect_request(1, code(10, 0), 1'b0, 0, "ras_enable 0 leaves the return unpredicted");
    expect_request(2, code(11, 0), 1'b0, 0, "ras_enable 0 leaves the return unpredicted");
    write_register(RegControl, 32'h1F);
    restart(code(0, 0));
    fetch(3);
    expect_request(1, code(10, 0), 1'b1, 0, "return from the stack");
    expect_request(2, code(0, 3), 1'b0, 0, "return from the stack");

    // a cleared stack stays cleared when a redirect restores its pointer
    restart(code(0, 0));
    fetch(1);
    write_register(RegFlush, 32'h4);
    redirect(log_id[0], code(10, 0), 1'b1, 1, 1'b1, ClassCall);
    fetch(2);
    expect_request(0, code(10, 0), 1'b0, 0, "FLUSH[2] cleared the return stack");
    expect_request(1, code(11, 0), 1'b0, 0, "FLUSH[2] cleared the return stack");

    // indirect branch in the target buffer only
    write_register(RegFlush, 32'h1);
    write_register(RegControl, 32'h0F);
    restart(code(20, 0));
    fetch(2);
    expect_request(0, code(20, 0), 1'b1, 2, "indirect_enable 0 uses the entry's target");
    expect_request(1, code(30, 0), 1'b0, 0, "indirect_enable 0 uses the entry's target");
    write_register(RegControl, 32'h1F);
    expect_register(RegTries, 32'h0, "no search with indirect_enable 0");
    end_subcase();
  endtask

  // training dropped from a full retire queue, and discarded in a sweep
  task automatic case_dropped();
    logic [31:0] dropped;
    logic [31:0] status;
    begin_subcase("retire queue overflow and training during a sweep");
    fresh_start();
    restart(code(0, 0));
    fetch(12);
    for (int k = 0; k < 12; k++) retire(log_id[k], 1'b1, code(k, 1), 1'b1, code(100 + k, 0), ClassDynamic);
    ticks(100);
    reg_read_word(RegDropped, dropped);
    if (dropped < 1 || dropped > 8)
      fail($sformatf("%0d training dropped for 12 back-to-back retires into a four-deep queue", dropped));
    restart(code(20, 0));
    fetch(12);
    write_register(RegFlush, 32'h2);
    for (int k = 0; k < 12; k++) retire(log_id[k], 1'b1, code(20 + k, 1), 1'b1, code(120 + k, 0), ClassDynamic);
    ticks(20);
    expect_register(RegDropped, dropped, "training in a sweep is not counted");
    reg_read_word(RegStatus, status);
    if (status[0] !== 1'b1 || status[8:2] > 7'd2)
      fail($sformatf("STATUS %08h after retires in a sweep", status));
    while (cycle < flush_written_cycle + SweepCycles + 20) tick();
    restart(code(20, 0));
    fetch(1);
    expect_request(0, code(20, 0), 1'b0, 0, "training in a sweep discarded");
    end_subcase();
  endtask

  // target-buffer replacement by use counter, and target updates by hint and by training
  task automatic case_replacement();
    begin_subcase("target-buffer use counters, replacement and target updates");
    fresh_start();
    for (int k = 0; k < 4; k++) hint(code(256 * k, 1), code(256 * k + 8, 0), ClassJump);
    write_register(RegFlush, 32'h1);

    // right predictions raise the use counters of ways 0 and 1
    for (int k = 0; k < 2; k++) begin
      restart(code(256 * k, 0));
      fetch(2);
      expect_request(0, code(256 * k, 0), 1'b1, 1, "way predicted from the target buffer");
      retire(log_id[0], 1'b1, code(256 * k, 1), 1'b1, code(256 * k + 8, 0), ClassJump);
      retire(log_id[1]);
      ticks(30);
    end

    // a fifth branch of the set replaces way 2, the lowest way with the lowest use
    hint(code(1024, 1), code(1032, 0), ClassJump);
    write_register(RegFlush, 32'h1);
    for (int k = 0; k < 5; k++) begin
      restart(code(256 * k, 0));
      fetch(1);
      expect_request(0, code(256 * k, 0), k != 2, 1, $sformatf("branch %0d of the set after a replacement", k));
      retire_all();
    end

    // a hint changes the target of a held branch, and so does a taken retire
    hint(code(0, 1), code(40, 0), ClassJump);
    write_register(RegFlush, 32'h1);
    restart(code(0, 0));
    fetch(2);
    expect_request(1, code(40, 0), 1'b0, 0, "target from the second hint");
    retire(log_id[0], 1'b1, code(0, 1), 1'b1, code(60, 0), ClassJump);
    retire(log_id[1]);
    ticks(30);
    restart(code(0, 0));
    fetch(2);
    expect_request(1, code(60, 0), 1'b0, 0, "target from the retire");
    end_subcase();
  endtask

  // saturating counters in the tables and the target registers, and a hint meeting a retire
  task automatic counter_round(int block, bit outcome, bit expected, string what);
    restart(code(block, 0));
    fetch(1);
    expect_request(0, code(block, 0), expected, 1, what);
    retire(log_id[0], 1'b1, code(block, 1), outcome, code(block + 8, 0), ClassDynamic);
    ticks(30);
  endtask

  task automatic case_counters();
    bit outcomes [7] = '{1, 1, 1, 1, 0, 0, 0};
    bit predicted [7] = '{0, 0, 1, 1, 1, 1, 0};
    begin_subcase("saturating counters and a hint meeting a retire");
    fresh_start();

    // direction counters from the target buffer
    for (int k = 0; k < 7; k++)
      counter_round(0, outcomes[k], predicted[k], $sformatf("table counter round %0d", k));

    // target-register counter, tables off
    write_register(RegControl, 32'h01);
    hint(code(20, 1), code(28, 0), ClassDynamic);
    counter_round(20, 1'b1, 1'b1, "new dynamic entry starts at 2");
    counter_round(20, 1'b1, 1'b1, "target-register counter at 3");
    counter_round(20, 1'b0, 1'b1, "target-register counter saturated at 3");
    counter_round(20, 1'b0, 1'b1, "target-register counter at 2");
    hint(code(20, 1), code(28, 0), ClassDynamic);
    counter_round(20, 1'b0, 1'b0, "hint for a held branch keeps counter 1");
    write_register(RegControl, 32'h1F);

    // a hint and a retire into one target-buffer set in the same cycle both land
    restart(code(40, 0));
    fetch(1);
    queue_hint(code(40, 2), code(50, 0), ClassJump);
    dec_hint_valid = 1'b1;
    dec_hint_addr = code(40, 2);
    dec_hint_target = code(50, 0);
    dec_hint_class = 3'(ClassJump);
    if (dec_hint_ready !== 1'b1) fail("dec_hint_ready low with nothing held");
    be_retire_valid = 1'b1;
    be_retire_id = 6'(log_id[0]);
    be_retire_branch = 1'b1;
    be_retire_addr = code(40, 4);
    be_retire_taken = 1'b1;
    be_retire_target = code(60, 0);
    be_retire_class = 3'(ClassJump);
    be_retire_last = 1'b1;
    tick();
    while (hint_addr_q.size() != 0) tick();
    ticks(40);
    write_register(RegFlush, 32'h1);
    restart(code(40, 0));
    fetch(2);
    expect_request(0, code(40, 0), 1'b1, 2, "hint landed beside the retire");
    expect_request(1, code(50, 0), 1'b0, 0, "hint landed beside the retire");
    restart(code(40, 3));
    fetch(2);
    expect_request(0, code(40, 3), 1'b1, 4, "retire landed beside the hint");
    expect_request(1, code(60, 0), 1'b0, 0, "retire landed beside the hint");
    end_subcase();
  endtask

  // target-register votes, class changes by hint, and an indirect walk over another class
  task automatic case_votes();
    begin_subcase("target-register votes and class changes");
    fresh_start();
    write_register(RegControl, 32'h01);
    hint(code(0, 1), code(8, 0), ClassStaticNotTaken);
    hint(code(0, 3), code(9, 0), ClassJump);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 3, "static not-taken never votes");
    expect_request(1, code(9, 0), 1'b0, 0, "static not-taken never votes");
    hint(code(0, 1), code(10, 0), ClassJump);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 1, "hint changes the class of a held branch");
    expect_request(1, code(10, 0), 1'b0, 0, "hint changes the target of a held branch");
    hint(code(0, 1), code(11, 0), ClassDynamic);
    restart(code(0, 0));
    fetch(2);
    expect_request(1, code(11, 0), 1'b0, 0, "dynamic entry keeps counter 3");
    retire(log_id[0], 1'b1, code(0, 1), 1'b0, '0, ClassDynamic);
    retire(log_id[1]);
    ticks(20);
    restart(code(0, 0));
    fetch(1);
    retire(log_id[0], 1'b1, code(0, 1), 1'b0, '0, ClassDynamic);
    ticks(20);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 3, "dynamic counter at 1 passes to the next slot");
    expect_request(1, code(9, 0), 1'b0, 0, "dynamic counter at 1 passes to the next slot");
    restart(code(0, 2));
    fetch(1);
    expect_request(0, code(0, 2), 1'b1, 3, "entry slot 2 skips slot 1");
    write_register(RegFlush, 32'h1);
    restart(code(0, 0));
    fetch(1);
    expect_request(0, code(0, 0), 1'b0, 0, "target-register flush");
    write_register(RegControl, 32'h1F);

    // an indirect walk reuses the way that holds the slot with another class
    hint(code(30, 2), code(38, 0), ClassJump);
    write_register(RegFlush, 32'h1);
    restart(code(30, 0));
    fetch(2);
    expect_request(1, code(38, 0), 1'b0, 0, "jump from the target buffer");
    retire(log_id[0], 1'b1, code(30, 2), 1'b1, code(48, 0), ClassIndirect);
    retire(log_id[1]);
    ticks(40);
    restart(code(30, 0));
    fetch(2);
    expect_request(0, code(30, 0), 1'b1, 2, "indirect entry replaces the jump in its way");
    expect_request(1, code(48, 0), 1'b0, 0, "indirect entry replaces the jump in its way");
    end_subcase();
  endtask

  // a table flush against queued training, buffered rows and a hint prefill
  task automatic case_flush_pending();
    logic [31:0] data;
    begin_subcase("table flush against pending training and prefill");
    fresh_start();
    restart(code(0, 0));
    fetch(16);
    queue_hint(code(50, 1), code(60, 0), ClassJump);
    tick();
    reg_start(1'b1, RegFlush, 32'h2);
    for (int k = 0; k < 16; k++) retire(log_id[k], 1'b1, code(k, 2), 1'b1, code(200 + k, 0), ClassJump);
    reg_finish(data);
    ticks(SweepCycles + 20);
    write_register(RegFlush, 32'h1);
    for (int k = 0; k < 16; k += 3) begin
      restart(code(k, 0));
      fetch(1);
      expect_request(0, code(k, 0), 1'b0, 0, $sformatf("training of block %0d flushed", k));
    end
    restart(code(50, 0));
    fetch(1);
    expect_request(0, code(50, 0), 1'b0, 0, "prefill of a hint taken before the flush");
    end_subcase();
  endtask

  // offer a hint in this cycle, so that it transfers at the coming edge
  task automatic hint_now(logic [47:0] address, logic [47:0] target, int class_code);
    queue_hint(address, target, class_code);
    dec_hint_valid = 1'b1;
    dec_hint_addr = address;
    dec_hint_target = target;
    dec_hint_class = 3'(class_code);
    if (dec_hint_ready !== 1'b1) fail($sformatf("dec_hint_ready low for hint %s with nothing held", hex48(address)));
    tick();
  endtask

  // offer the port from a restart and check a loop of taken target-register exits with no bubble
  task automatic loop_check(logic [47:0] start, int blocks, int step, int entry, int slot, string what);
    restart(start);
    log_clear();
    log_on = 1'b1;
    set_ready(1'b1);
    ticks(2 * blocks + 4);
    set_ready(1'b0);
    tick();
    log_on = 1'b0;
    if (log_addr.size() < 2 * blocks) fail($sformatf("%s: %0d requests in %0d cycles", what, log_addr.size(), 2 * blocks + 4));
    for (int k = 0; k < log_addr.size(); k++) begin
      expect_request(k, code(step * (k % blocks), k == 0 ? entry_slot(start) : entry), 1'b1, slot, what);
      if (k > 0 && log_cycle[k] != log_cycle[k - 1] + 1) fail($sformatf("%s: bubble before request %0d", what, k));
    end
    retire_all();
  endtask

  // every target register: loops, targets changed by hint, and two branches of one block
  task automatic case_entries();
    int pairs = target_entries / 2;
    begin_subcase("every target register, hint updates in place, target pick among a block's entries");
    fresh_start();
    write_register(RegControl, 32'h01);

    // one jump in each entry, chained into a loop
    for (int k = 0; k < target_entries; k++)
      hint(code(8 * k, 5), code(8 * ((k + 1) % target_entries), 0), ClassJump);
    loop_check(code(0, 0), target_entries, 8, 0, 5, "loop through every entry");

    // new targets for held branches keep every other entry
    for (int k = 0; k < target_entries; k++)
      hint(code(8 * k, 5), code(8 * ((k + 1) % target_entries), 2), ClassJump);
    loop_check(code(0, 2), target_entries, 8, 2, 5, "loop after a new target for each entry");
    expect_register(RegResteers, 32'd0, "target registers alone never resteer");

    // two branches of one block in separate entries, picked by slot
    write_register(RegFlush, 32'h1);
    for (int j = 0; j < pairs; j++) begin
      hint(code(200 + 4 * j, 1), code(300 + 4 * j, 0), j % 2 ? ClassStaticTaken : ClassJump);
      hint(code(200 + 4 * j, 3), code(400 + 4 * j, 0), j % 2 ? ClassJump : ClassCall);
    end
    for (int j = 0; j < pairs; j++) begin
      restart(code(200 + 4 * j, 0));
      fetch(2);
      expect_request(0, code(200 + 4 * j, 0), 1'b1, 1, "first of two held branches");
      expect_request(1, code(300 + 4 * j, 0), 1'b0, 0, "target of the first slot");
      restart(code(200 + 4 * j, 2));
      fetch(2);
      expect_request(0, code(200 + 4 * j, 2), 1'b1, 3, "second of two held branches");
      expect_request(1, code(400 + 4 * j, 0), 1'b0, 0, "target of slot 3");
    end
    expect_register(RegResteers, 32'd0, "target pick among a block's entries needs no resteer");

    // dynamic entries with both counter states, static not-taken entries between them
    write_register(RegFlush, 32'h1);
    for (int j = 0; j < pairs; j++) begin
      hint(code(500 + 4 * j, 1), code(600 + 4 * j, 0), ClassStaticNotTaken);
      hint(code(500 + 4 * j, 4), code(700 + 4 * j, 0), ClassDynamic);
    end
    for (int j = 0; j < pairs; j++) begin
      restart(code(500 + 4 * j, 0));
      fetch(2);
      expect_request(0, code(500 + 4 * j, 0), 1'b1, 4, "dynamic entry at counter 2");
      expect_request(1, code(700 + 4 * j, 0), 1'b0, 0, "dynamic entry at counter 2");
      retire(log_id[0], 1'b1, code(500 + 4 * j, 4), 1'b0, '0, ClassDynamic);
      ticks(20);
      restart(code(500 + 4 * j, 0));
      fetch(2);
      expect_request(0, code(500 + 4 * j, 0), 1'b0, 0, "dynamic entry at counter 1");
      expect_request(1, code(501 + 4 * j, 0), 1'b0, 0, "dynamic entry at counter 1");
    end
    expect_register(RegResteers, 32'd0, "votes of every entry need no resteer");

    // the same entries reached through a call, so that the return-stack top is valid
    write_register(RegControl, 32'h0F);
    restart(code(900, 0));
    fetch(1);
    retire(log_id[0], 1'b1, code(900, 2), 1'b1, code(500, 0), ClassCall);
    ticks(20);
    write_register(RegResteers, 32'h0);
    for (int j = 0; j < pairs; j++) begin
      if (j > 0) begin
        restart(code(900, 0));
        fetch(1);
        retire(log_id[0], 1'b1, code(900, 2), 1'b1, code(500 + 4 * j, 0), ClassCall);
        ticks(20);
      end
      restart(code(900, 0));
      fetch(3);
      expect_request(0, code(900, 0), 1'b1, 2, "call from the target buffer");
      expect_request(1, code(500 + 4 * j, 0), 1'b0, 0, "no vote from a valid stack top without a return");
      expect_request(2, code(501 + 4 * j, 0), 1'b0, 0, "no vote from a valid stack top without a return");
    end
    expect_register(RegResteers, 32'(2 * pairs - 1), "one resteer for each call and each new call target");
    write_register(RegControl, 32'h1F);
    end_subcase();
  endtask

  // call into a return block and back to the call's bundle 1, with no bubble after the return
  task automatic return_check(logic [47:0] call, logic [47:0] target, int entry);
    string what = $sformatf("return held in entry %0d", entry);
    restart(call);
    fetch(3);
    expect_request(0, call, 1'b1, 0, what);
    expect_request(1, target, 1'b1, 0, what);
    expect_request(2, {call[47:5], 5'b10000}, 1'b0, 0, what);
    if (log_cycle.size() == 3 && log_cycle[2] != log_cycle[1] + 1) fail($sformatf("%s: bubble after the return", what));
  endtask

  // a return in every target register, voting with the top that its call pushed
  task automatic case_return_entries();
    logic [47:0] call = code(960, 0);
    begin_subcase("a return in every target register with a valid stack top");
    fresh_start();
    write_register(RegControl, 32'h09);

    // hint a return into entry 0, the call into entry 1 and returns into the rest
    hint(code(970, 0), '0, ClassReturn);
    hint(call, code(970, 0), ClassCall);
    for (int k = 2; k < target_entries; k++) hint(code(970 + 2 * k, 0), '0, ClassReturn);
    write_register(RegResteers, 32'h0);
    for (int k = 0; k < target_entries; k++) begin
      if (k == 1) continue;
      if (k > 0) hint(call, code(970 + 2 * k, 0), ClassCall);
      return_check(call, code(970 + 2 * k, 0), k);
    end

    // The rotation has wrapped to entry 0, so after a flush the call takes entry 0 and the return entry 1.
    write_register(RegFlush, 32'h1);
    hint(call, code(972, 0), ClassCall);
    hint(code(972, 0), '0, ClassReturn);
    return_check(call, code(972, 0), 1);
    expect_register(RegResteers, 32'd0, "a return voting from the stack top needs no resteer");
    write_register(RegControl, 32'h1F);
    end_subcase();
  endtask

  // target-buffer choices: first taken slot, the target register's target, hint and retire order
  task automatic case_table_choice();
    begin_subcase("target-buffer slot order, target source and hint-retire order");
    fresh_start();

    // two taken target-buffer branches, the earlier slot wins
    hint(code(0, 3), code(40, 0), ClassJump);
    hint(code(0, 4), code(44, 0), ClassJump);
    hint(code(1, 4), code(48, 0), ClassStaticTaken);
    hint(code(1, 5), code(52, 0), ClassJump);
    hint(code(2, 5), code(56, 0), ClassJump);
    hint(code(3, 0), code(60, 0), ClassStaticNotTaken);
    hint(code(3, 4), code(64, 0), ClassJump);
    hint(code(4, 4), code(65, 0), ClassStaticNotTaken);
    hint(code(4, 5), code(76, 0), ClassJump);
    write_register(RegFlush, 32'h1);
    restart(code(0, 0));
    fetch(2);
    expect_request(0, code(0, 0), 1'b1, 3, "slots 3 and 4 taken");
    expect_request(1, code(40, 0), 1'b0, 0, "slots 3 and 4 taken");
    restart(code(0, 4));
    fetch(2);
    expect_request(0, code(0, 4), 1'b1, 4, "entry after slot 3");
    expect_request(1, code(44, 0), 1'b0, 0, "entry after slot 3");
    restart(code(1, 0));
    fetch(2);
    expect_request(0, code(1, 0), 1'b1, 4, "slots 4 and 5 taken");
    expect_request(1, code(48, 0), 1'b0, 0, "slots 4 and 5 taken");
    restart(code(2, 0));
    fetch(2);
    expect_request(0, code(2, 0), 1'b1, 5, "slot 5 alone");
    expect_request(1, code(56, 0), 1'b0, 0, "slot 5 alone");
    restart(code(4, 0));
    fetch(2);
    expect_request(0, code(4, 0), 1'b1, 5, "not-taken slot 4 before slot 5");
    expect_request(1, code(76, 0), 1'b0, 0, "not-taken slot 4 before slot 5");
    restart(code(3, 0));
    fetch(2);
    expect_request(0, code(3, 0), 1'b1, 4, "not-taken slot 0 before slot 4");
    expect_request(1, code(64, 0), 1'b0, 0, "not-taken slot 0 before slot 4");

    // the target register's target wins over a trained target-buffer target
    hint(code(10, 1), code(70, 0), ClassJump);
    restart(code(10, 0));
    fetch(2);
    retire(log_id[0], 1'b1, code(10, 1), 1'b1, code(74, 0), ClassJump);
    retire(log_id[1]);
    ticks(30);
    write_register(RegResteers, 32'h0);
    restart(code(10, 0));
    fetch(2);
    expect_request(0, code(10, 0), 1'b1, 1, "branch in both predictors");
    expect_request(1, code(70, 0), 1'b0, 0, "target register's target over the trained one");
    expect_register(RegResteers, 32'd0, "both predictors agree on the target register's target");
    write_register(RegFlush, 32'h1);
    restart(code(10, 0));
    fetch(2);
    expect_request(1, code(74, 0), 1'b0, 0, "trained target-buffer target");

    // a global-table exit that the target register holds without voting takes the register's target
    for (int slot = 0; slot < 6; slot++) begin
      int block = 128 + 32 * slot;
      hint(code(block, slot), code(block + 12, 0), ClassDynamic);
      for (int round = 0; round < 2; round++) begin
        restart(code(block, 0));
        fetch(1);
        retire(log_id[0], 1'b1, code(block, slot), 1'b1, code(block + 16, 0), ClassDynamic);
        ticks(30);
      end
      for (int round = 0; round < 2; round++) begin
        restart(code(block + 4, 0));
        fetch(1);
        redirect(log_id[0], code(block, 0), 1'b1, 0, 1'b1, ClassJump);
        fetch(1);
        expect_request(0, code(block, 0), round == 0, slot, "history 1 selects another global counter");
        retire(live_order[0]);
        retire(log_id[0], 1'b1, code(block, slot), 1'b0, '0, ClassDynamic);
        ticks(30);
      end
      restart(code(block, 0));
      fetch(2);
      expect_request(0, code(block, 0), 1'b1, slot, "global counter taken, register counter not");
      expect_request(1, code(block + 12, 0), 1'b0, 0, "resteer to the target register's target");
    end

    // hint one cycle before the retire, and one cycle after
    for (int order = 0; order < 2; order++) begin
      int block = 20 + 2 * order;
      restart(code(block, 0));
      fetch(1);
      if (order == 0) hint_now(code(block, 1), code(80 + 4 * order, 0), ClassJump);
      retire(log_id[0], 1'b1, code(block, 1), 1'b1, code(90 + 4 * order, 0), ClassJump);
      if (order == 1) hint_now(code(block, 1), code(80 + 4 * order, 0), ClassJump);
      ticks(40);
      write_register(RegFlush, 32'h1);
      restart(code(block, 0));
      fetch(2);
      expect_request(0, code(block, 0), 1'b1, 1, $sformatf("hint and retire, order %0d", order));
      expect_request(1, order == 0 ? code(90, 0) : code(84, 0), 1'b0, 0,
                     $sformatf("the younger of hint and retire lands last, order %0d", order));
    end

    // hint and retire of one branch in one cycle: the retire wins the tie, so the hint lands last
    restart(code(26, 0));
    fetch(1);
    queue_hint(code(26, 1), code(88, 0), ClassJump);
    dec_hint_valid = 1'b1;
    dec_hint_addr = code(26, 1);
    dec_hint_target = code(88, 0);
    dec_hint_class = 3'(ClassJump);
    if (dec_hint_ready !== 1'b1) fail("dec_hint_ready low with nothing held");
    retire(log_id[0], 1'b1, code(26, 1), 1'b1, code(98, 0), ClassJump);
    ticks(40);
    write_register(RegFlush, 32'h1);
    restart(code(26, 0));
    fetch(2);
    expect_request(0, code(26, 0), 1'b1, 1, "hint and retire in one cycle");
    expect_request(1, code(88, 0), 1'b0, 0, "the retire wins the tie, so the hint lands last");
    end_subcase();
  endtask

  // rows of one set in two ways, and rows of several sets queued together
  task automatic case_rows();
    begin_subcase("write-buffer rows of one set and of several sets");
    fresh_start();
    write_register(RegDropped, 32'h0);

    // two ways of one set trained by back-to-back retires
    for (int round = 0; round < 2; round++) begin
      int block = 8 * round;
      restart(code(block, 0));
      fetch(1);
      redirect(log_id[0], code(block, 2), 1'b1, 1, 1'b1, ClassJump);
      fetch(1);
      expect_request(0, code(block, 2), 1'b0, 0, "redirect to slot 2");
      set_ready(round == 1);
      retire(live_order[0], 1'b1, code(block, 1), 1'b1, code(block, 2), ClassJump);
      retire(log_id[0], 1'b1, code(block, 3), 1'b1, code(block + 40, 0), ClassJump);
      ticks(30);
      set_ready(1'b0);
      retire_all();
      restart(code(block, 0));
      fetch(3);
      expect_request(0, code(block, 0), 1'b1, 1, "first way of the set");
      expect_request(1, code(block, 2), 1'b1, 3, "second way of the set");
      expect_request(2, code(block + 40, 0), 1'b0, 0, "second way of the set");
    end

    // six blocks trained back to back while fetch runs
    restart(code(64, 0));
    fetch(6);
    set_ready(1'b1);
    for (int k = 0; k < 6; k++) begin
      retire(log_id[k], 1'b1, code(64 + k, 1 + k % 5), 1'b1, code(128 + 4 * k, 0), ClassJump);
      ticks(2);
    end
    ticks(40);
    set_ready(1'b0);
    retire_all();
    for (int k = 0; k < 6; k++) begin
      restart(code(64 + k, 0));
      fetch(2);
      expect_request(0, code(64 + k, 0), 1'b1, 1 + k % 5, "queued row landed");
      expect_request(1, code(128 + 4 * k, 0), 1'b0, 0, "queued row landed");
    end
    expect_register(RegDropped, 32'd0, "one row a retire finds room");
    end_subcase();
  endtask

  // train an indirect branch at its first virtual branch, from a restart
  task automatic indirect_train(int block, int slot, logic [47:0] target);
    restart(code(block, 0));
    fetch(1);
    retire(log_id[0], 1'b1, code(block, slot), 1'b1, target, ClassIndirect);
    ticks(30);
  endtask

  // Count the search cycles too, since a failed search goes on at the same target as a prediction by try 0.
  task automatic indirect_expect(int block, int slot, logic [47:0] target, string what, int by_try = 0);
    write_register(RegTries, 32'h0);
    restart(code(block, 0));
    fetch(2);
    expect_request(0, code(block, 0), 1'b1, slot, what);
    expect_request(1, target, 1'b0, 0, what);
    expect_register(RegTries, by_try == 0 ? 32'd0 : 32'(by_try + 2), $sformatf("%s, search cycles", what));
  endtask

  // global counters in each macro, rows apart in one macro, and copies of a held block
  task automatic case_global_rows();
    begin_subcase("global counters per macro and row, held block copies");
    fresh_start();

    // same row and field in the four macros, different slots
    for (int m = 0; m < 4; m++) indirect_train(8 * m, 1 + m, code(900 + 8 * m, 0));
    for (int m = 0; m < 4; m++) indirect_expect(8 * m, 1 + m, code(900 + 8 * m, 0), $sformatf("global macro %0d", m));

    // rows 0 and 64 of macro 1, the second moved to try 1
    indirect_train(2056, 2, code(960, 0));
    indirect_expect(2056, 2, code(960, 0), "global row 64");
    restart(code(2056, 0));
    fetch(1);
    retire(log_id[0], 1'b1, code(2056, 2), 1'b1, code(964, 0), ClassIndirect);
    ticks(40);
    indirect_expect(8, 2, code(908, 0), "global row 0 after row 64 moved down");
    indirect_expect(2056, 2, code(964, 0), "global row 64 by try 1", 1);

    // dynamic branch on the bimodal table, taken twice
    for (int round = 0; round < 2; round++) begin
      restart(code(42, 0));
      fetch(1);
      retire(log_id[0], 1'b1, code(42, 1), 1'b1, code(970, 0), ClassDynamic);
      ticks(30);
    end
    indirect_expect(42, 1, code(970, 0), "bimodal counter at 2");

    // held in F1 while training reads other rows of the same macros
    for (int round = 0; round < 2; round++) begin
      int held = round == 0 ? 16 : 42;
      int other = round == 0 ? 48 : 50;
      restart(code(other, 0));
      fetch(1);
      redirect(log_id[0], code(held - 2, 0));
      ticks(8);
      retire(live_order[0], 1'b1, code(other, 1), 1'b1, code(980, 0), ClassDynamic);
      ticks(30);
      hint(code(other + 4, 2), code(984, 0), ClassJump);
      ticks(10);
      write_register(RegTries, 32'h0);
      fetch(4);
      expect_request(0, code(held - 2, 0), 1'b0, 0, "blocks before the held one");
      expect_request(1, code(held - 1, 0), 1'b0, 0, "blocks before the held one");
      expect_request(2, code(held, 0), 1'b1, round == 0 ? 3 : 1, "held block keeps its rows");
      expect_request(3, round == 0 ? code(916, 0) : code(970, 0), 1'b0, 0, "held block keeps its rows");
      expect_register(RegTries, 32'd0, "held block predicted by its copied try-0 counter, no search");
    end

    // held in F1 while an indirect branch's training walk reads another row of the same global macro
    restart(code(80, 0));
    fetch(1);
    redirect(log_id[0], code(14, 0));
    ticks(8);
    retire(live_order[0], 1'b1, code(80, 2), 1'b1, code(990, 0), ClassIndirect);
    ticks(40);
    write_register(RegTries, 32'h0);
    fetch(4);
    expect_request(2, code(16, 0), 1'b1, 3, "held block beside a training walk keeps its global row");
    expect_request(3, code(916, 0), 1'b0, 0, "held block beside a training walk keeps its global row");
    expect_register(RegTries, 32'd0, "held block beside a training walk predicted by try 0, no search");
    end_subcase();
  endtask

  // returns against an empty return stack at every depth
  task automatic case_stack_depth();
    begin_subcase("return with an invalid stack top at every depth");
    fresh_start();
    hint(code(70, 2), '0, ClassReturn);
    restart(code(70, 0));
    fetch(1);
    expect_request(0, code(70, 0), 1'b0, 0, "return at depth 0");
    for (int depth = 31; depth >= 1; depth--) begin
      redirect(log_id[0], code(70, 0), 1'b1, 2, 1'b1, ClassReturn);
      retire(log_id[0]);
      fetch(1);
      expect_request(0, code(70, 0), 1'b0, 0, $sformatf("return at pointer %0d without a push", depth));
    end
    end_subcase();
  endtask

  // Fill the stack with a call that calls its own block, then resolve the last call into its return bundle.
  // The resolved exit restores the pointer after that call's push, so the top is read back from its entry.
  task automatic call_chain(int block, int depth);
    restart(code(block, 0));
    fetch(depth);
    for (int k = 0; k < depth; k++)
      expect_request(k, code(block, 0), 1'b1, 0, $sformatf("self-call %0d of %0d", k + 1, depth));
    for (int k = 0; k < depth - 1; k++) retire(log_id[k]);
    redirect(log_id[depth - 1], code(block, 3), 1'b1, 0, 1'b1, ClassCall);
  endtask

  // returns that unwind a deep stack, restored onto entry 31 and across pointer bit 3
  task automatic case_stack_unwind();
    begin_subcase("return stack unwound from a restored top at depths 9 and 31");
    fresh_start();
    hint(code(90, 0), code(90, 0), ClassCall);
    hint(code(90, 3), '0, ClassReturn);

    // push nine deep from a cleared stack and return down to the empty entry 0
    call_chain(90, 9);
    fetch(11);
    for (int k = 0; k < 10; k++)
      expect_request(k, code(90, 3), k < 9, 3, $sformatf("return %0d of 9 from a restored depth", k + 1));
    expect_request(10, code(91, 0), 1'b0, 0, "the empty stack predicts no return");
    retire_all();

    // push 31 deep, so the restore reads entry 31
    call_chain(90, 31);
    fetch(12);
    for (int k = 0; k < 12; k++)
      expect_request(k, code(90, 3), 1'b1, 3, $sformatf("return %0d from a top restored onto entry 31", k + 1));
    retire_all();
    end_subcase();
  endtask

  // redirect fields for the current cycle, without waiting
  task automatic redirect_now(int id, logic [47:0] address);
    be_redirect_valid = 1'b1;
    be_redirect_id = 6'(id);
    be_redirect_addr = address;
    be_redirect_branch = 1'b0;
  endtask

  // update jobs held back by redirects: merged rows, rows of one index, hint ahead of a waiting retire
  task automatic case_update_order();
    int blocks [8] = '{'h249, 'h492, 'h124, 'h6DB, 'h5B6, 'h36D, 'h7FF, 'h000};
    begin_subcase("update jobs held back by redirects");
    fresh_start();
    write_register(RegDropped, 32'h0);

    // two trainings of one dynamic branch, set index equal to bimodal index, a redirect in between
    for (int offset = 0; offset < 8; offset++) begin
      int block = blocks[offset];
      int named;
      restart(code(block, 0));
      fetch(1);
      redirect(log_id[0], code(block, 0), 1'b1, 1, 1'b1, ClassDynamic);
      fetch(2);
      named = log_id[1];
      set_ready(1'b1);
      retire(live_order[0], 1'b1, code(block, 1), 1'b1, code(block, 0), ClassDynamic);
      retire(log_id[0], 1'b1, code(block, 1), 1'b1, code(block, 0), ClassDynamic);
      ticks(offset);
      redirect(named, code(block + 8, 0));
      ticks(40);
      set_ready(1'b0);
      retire_all();
      restart(code(block, 0));
      fetch(2);
      expect_request(0, code(block, 0), 1'b1, 1, $sformatf("two trainings landed, offset %0d", offset));
      expect_request(1, code(block, 0), 1'b1, 1, $sformatf("two trainings landed, offset %0d", offset));
    end
    expect_register(RegDropped, 32'd0, "merged rows drop nothing");

    // a hint that is ready while an older retire waits behind redirects starts after it
    restart(code(40, 0));
    fetch(2);
    redirect_now(log_id[1], code(60, 0));
    retire(log_id[0], 1'b1, code(40, 1), 1'b1, code(44, 0), ClassJump);
    redirect_now(log_id[1], code(60, 0));
    hint_now(code(40, 1), code(48, 0), ClassJump);
    for (int k = 0; k < 3; k++) redirect(log_id[1], code(60, 0));
    ticks(40);
    retire(log_id[1]);
    ticks(10);
    write_register(RegFlush, 32'h1);
    restart(code(40, 0));
    fetch(2);
    expect_request(0, code(40, 0), 1'b1, 1, "hint prefill after a retire waiting for its checkpoint");
    expect_request(1, code(48, 0), 1'b0, 0, "hint prefill after a retire waiting for its checkpoint");
    end_subcase();
  endtask

  // dynamic branches in both predictors with direction_enable 0 take each entry's own counter
  task automatic case_register_counters();
    begin_subcase("target-register counters with the direction tables off");
    fresh_start();
    write_register(RegControl, 32'h1B);
    write_register(RegResteers, 32'h0);
    for (int round = 0; round < 6; round++) begin
      write_register(RegFlush, 32'h1);
      for (int k = 0; k < target_entries; k++)
        hint(code(8 * k + round, (k + round) % 6), code(8 * k + round + 4, 0), ClassDynamic);
      for (int k = 0; k < target_entries; k++) begin
        if (k % 4 < 2) continue;
        restart(code(8 * k + round, 0));
        fetch(1);
        retire(log_id[0], 1'b1, code(8 * k + round, (k + round) % 6), 1'b0, '0, ClassDynamic);
        ticks(8);
      end
      for (int k = 0; k < target_entries; k++) begin
        int block = 8 * k + round;
        int slot = (k + round) % 6;
        restart(code(block, 0));
        fetch(2);
        if (k % 4 < 2) begin
          expect_request(0, code(block, 0), 1'b1, slot, $sformatf("entry %0d at counter 2", k));
          expect_request(1, code(block + 4, 0), 1'b0, 0, $sformatf("entry %0d at counter 2", k));
        end else begin
          expect_request(0, code(block, 0), 1'b0, 0, $sformatf("entry %0d at counter 1", k));
          expect_request(1, code(block + 1, 0), 1'b0, 0, $sformatf("entry %0d at counter 1", k));
        end
      end
    end
    expect_register(RegResteers, 32'd0, "register counter and final choice agree");
    write_register(RegControl, 32'h1F);

    // a walk step that only lowers a global counter of macro 0 keeps try 0 predicting
    indirect_train(64, 1, code(80, 0));
    for (int round = 0; round < 2; round++) begin
      restart(code(64, 0));
      fetch(2);
      expect_request(0, code(64, 0), 1'b1, 1, "indirect predicted by try 0");
      expect_request(1, code(80, 0), 1'b0, 0, "indirect predicted by try 0");
      retire(log_id[0], 1'b1, code(64, 1), 1'b1, round == 0 ? code(80, 0) : code(84, 0), ClassIndirect);
      retire(log_id[1]);
      ticks(40);
    end
    indirect_expect(64, 1, code(80, 0), "global counter lowered from 3 to 2");
    end_subcase();
  endtask

  // a held block keeps its own rows while a prefill reads another row of its global macro
  task automatic case_held_rows();
    logic [47:0] target = code(900, 0);
    begin_subcase("held block against a prefill read of another global row");
    fresh_start();

    // indirect branch predicted by try 0, and a jump whose global row is the next row of the same macro
    indirect_train(80, 2, target);
    hint(code(112, 4), code(700, 0), ClassJump);
    indirect_expect(80, 2, target, "try 0 predicts before the hold");

    // hold block 80 in F1 behind two requests, then repeat the hint so that only its prefill read runs
    restart(code(78, 0));
    ticks(10);
    hint(code(112, 4), code(700, 0), ClassJump);
    ticks(10);
    fetch(4);
    expect_request(0, code(78, 0), 1'b0, 0, "blocks ahead of the held one");
    expect_request(1, code(79, 0), 1'b0, 0, "blocks ahead of the held one");
    expect_request(2, code(80, 0), 1'b1, 2, "held block keeps its global counter");
    expect_request(3, target, 1'b0, 0, "held block keeps its global counter");
    end_subcase();
  endtask

  // a held block keeps its own global counter while a hint lookup reads a row with another counter
  task automatic case_held_lookup();
    logic [47:0] first = code(900, 0);
    logic [47:0] second = code(904, 0);
    begin_subcase("held block against the lookup of a row with another global counter");
    fresh_start();

    // Blocks 80 and 112 use field 0 of global macro 2, on rows 2 and 3.
    hint(code(112, 4), code(700, 0), ClassJump);
    indirect_train(80, 2, first);

    // held counter 2 against 0, then 1 against 2
    for (int round = 0; round < 2; round++) begin
      logic [47:0] target = round == 0 ? first : second;

      // raise block 112, move block 80 to try 1
      if (round == 1) begin
        indirect_train(112, 2, code(920, 0));
        restart(code(80, 0));
        fetch(1);
        retire(log_id[0], 1'b1, code(80, 2), 1'b1, second, ClassIndirect);
        ticks(40);
        indirect_expect(112, 2, code(920, 0), "block 112 at counter 2");
      end
      indirect_expect(80, 2, target, $sformatf("round %0d before the hold", round), round);

      // Hold block 80 in F1 and repeat the hint, which writes nothing. The lookup edge after its prefill read is
      // then the last table edge before block 80 issues, so a copy loaded there would show the counter of row 3
      // and not the macro's idle output, which the simulator fills at random.
      write_register(RegTries, 32'h0);
      restart(code(78, 0));
      ticks(10);
      hint(code(112, 4), code(700, 0), ClassJump);
      ticks(10);
      fetch(4);
      expect_request(2, code(80, 0), 1'b1, 2, $sformatf("round %0d held block keeps its global counter", round));
      expect_request(3, target, 1'b0, 0, $sformatf("round %0d held block keeps its global counter", round));
      expect_register(RegTries, round == 0 ? 32'd0 : 32'd3,
                      $sformatf("round %0d held block keeps its global counter, search cycles", round));
    end
    end_subcase();
  endtask

  // a hint after a target-register flush takes a new entry, never the invalid one that held its branch
  task automatic case_flushed_entry();
    begin_subcase("hint after a target-register flush");
    fresh_start();
    write_register(RegControl, 32'h01);
    hint(code(120, 1), code(130, 0), ClassJump);
    write_register(RegFlush, 32'h1);
    hint(code(120, 1), code(131, 0), ClassJump);
    restart(code(120, 0));
    fetch(2);
    expect_request(0, code(120, 0), 1'b1, 1, "flushed branch hinted again");
    expect_request(1, code(131, 0), 1'b0, 0, "flushed branch hinted again");
    write_register(RegControl, 32'h1F);
    end_subcase();
  endtask

  // two trainings of one row, held in the write buffer by a run of redirects, merge without a drop
  task automatic case_held_merge();
    begin_subcase("merges in a write buffer held back by redirects");
    fresh_start();
    write_register(RegDropped, 32'h0);

    // one gap of two cycles without a redirect lets the second training read its rows
    for (int gap = 3; gap < 10; gap++) begin
      int block = 'h180 + 4 * gap;
      int named;
      restart(code(block, 0));
      fetch(1);
      redirect(log_id[0], code(block, 0), 1'b1, 1, 1'b1, ClassDynamic);
      fetch(2);
      named = log_id[1];
      set_ready(1'b1);
      retire(live_order[0], 1'b1, code(block, 1), 1'b1, code(block, 0), ClassDynamic);
      retire(log_id[0], 1'b1, code(block, 1), 1'b1, code(block, 0), ClassDynamic);
      for (int k = 2; k < gap + 8; k++) begin
        if (k < 3 || k == gap || k == gap + 1) tick();
        else redirect(named, code(block + 64, 0));
      end
      ticks(40);
      set_ready(1'b0);
      retire_all();
      restart(code(block, 0));
      fetch(2);
      expect_request(0, code(block, 0), 1'b1, 1, $sformatf("both trainings landed, gap at %0d", gap));
      expect_request(1, code(block, 0), 1'b1, 1, $sformatf("both trainings landed, gap at %0d", gap));
    end
    expect_register(RegDropped, 32'd0, "rows of one index merge in a held buffer");
    end_subcase();
  endtask

  // a target change merges into the fourth buffered row while older rows of its way are written
  task automatic case_held_update();
    begin_subcase("target update merged into the fourth row of a held write buffer");
    fresh_start();
    write_register(RegDropped, 32'h0);
    for (int gap = 3; gap < 10; gap++) begin
      int block = 'h300 + 8 * gap;
      logic [47:0] jump = code(block + 4, 2);
      logic [47:0] target = code('h710 + gap, 0);
      restart(code(block, 0));
      fetch(4);
      set_ready(1'b1);

      // three rows of a dynamic branch, a jump into a fourth row, then a new target for that jump
      retire(log_id[0], 1'b1, code(block, 1), 1'b1, code(block + 16, 0), ClassDynamic);
      retire(log_id[1], 1'b1, jump, 1'b1, code('h700, 0), ClassJump);
      retire(log_id[2], 1'b1, jump, 1'b1, target, ClassJump);

      // hold redirects in every cycle but two of every four from the gap on, which leaves one grant in four
      for (int k = 3; k < gap + 20; k++) begin
        if (k >= gap && (k - gap) % 4 < 2) tick();
        else redirect(log_id[3], code(block + 64, 0));
      end
      ticks(40);
      set_ready(1'b0);
      retire_all();
      restart(code(block + 4, 0));
      fetch(2);
      expect_request(0, code(block + 4, 0), 1'b1, 2, $sformatf("jump takes its newest target, gap at %0d", gap));
      expect_request(1, target, 1'b0, 0, $sformatf("jump takes its newest target, gap at %0d", gap));
    end
    expect_register(RegDropped, 32'd0, "four rows fit the write buffer");
    end_subcase();
  endtask

  // Redirects hold three trainings in the write buffer. The jump's row is the fourth, so a write cycle drains the
  // older rows and leaves it, and the second branch of its set then goes to way 1 beside it.
  task automatic case_set_neighbours();
    begin_subcase("second branch of a set beside a held row of way 0");
    fresh_start();
    write_register(RegDropped, 32'h0);
    for (int delay = 0; delay < 8; delay++) begin
      int dynamic_block = 'h40 + 4 * delay;
      int jump_block = 'h41 + 4 * delay;
      int neighbour_block = jump_block + 'h100;
      int ids [3];
      int named;

      // resolve a dynamic branch into the jump's block and the jump into the neighbour's block
      restart(code(dynamic_block, 0));
      fetch(1);
      ids[0] = log_id[0];
      redirect(ids[0], code(jump_block, 0), 1'b1, 1, 1'b1, ClassDynamic);
      fetch(1);
      ids[1] = log_id[0];
      redirect(ids[1], code(neighbour_block, 0), 1'b1, 2, 1'b1, ClassJump);
      fetch(2);
      ids[2] = log_id[0];
      named = log_id[1];
      set_ready(1'b1);
      retire(ids[0], 1'b1, code(dynamic_block, 1), 1'b1, code(jump_block, 0), ClassDynamic);
      retire(ids[1], 1'b1, code(jump_block, 2), 1'b1, code(neighbour_block, 0), ClassJump);
      retire(ids[2], 1'b1, code(neighbour_block, 4), 1'b1, code('h90 + 4 * delay, 0), ClassJump);

      // Step three redirects across the trainings, because the interface does not fix when each one reads.
      // At delay 0 they fall 2, 5 and 9 cycles after the first read, which leaves a grant for each read and none for
      // the rows.
      for (int k = 0; k < delay + 12; k++) begin
        if (k == delay + 2 || k == delay + 5 || k == delay + 9) redirect(named, code(dynamic_block + 'h200, 0));
        else tick();
      end
      ticks(40);
      set_ready(1'b0);
      retire_all();
      restart(code(jump_block, 0));
      fetch(2);
      expect_request(0, code(jump_block, 0), 1'b1, 2, $sformatf("jump kept in way 0, delay %0d", delay));
      expect_request(1, code(neighbour_block, 0), 1'b1, 4, $sformatf("neighbour in way 1, delay %0d", delay));
    end
    expect_register(RegDropped, 32'd0, "rows of one set in two ways fit the write buffer");
    end_subcase();
  endtask

  // a virtual branch that matches has its use counter raised, which keeps it when a fifth target comes
  task automatic case_walk_use();
    int first [6] = '{800, 800, 810, 820, 830, 840};
    begin_subcase("training walk raises the use counter of a matching virtual branch");
    fresh_start();

    // match virtual branch 0 once, fill virtual branches 1 to 3, then replace the least used
    foreach (first[k]) indirect_train('h500, 1, code(first[k], 0));
    write_register(RegTries, 32'h0);
    indirect_expect('h500, 1, code(840, 0), "fifth target takes virtual branch 1, the least used", 1);
    expect_register(RegTries, 32'd3, "search cycles of a try-1 prediction, fifth target in virtual branch 1");

    // match virtual branch 0 again, whose counter only rises from 0 to 1, so try 1 still predicts
    indirect_train('h500, 1, code(800, 0));
    write_register(RegTries, 32'h0);
    indirect_expect('h500, 1, code(840, 0), "try 1 predicts after virtual branch 0 matches again", 1);
    expect_register(RegTries, 32'd3, "search cycles of a try-1 prediction after virtual branch 0 matches again");
    end_subcase();
  endtask

  // train a dynamic branch taken, as the first block after a restart
  task automatic dynamic_train(int block, int slot, logic [47:0] target);
    restart(code(block, 0));
    fetch(1);
    retire(log_id[0], 1'b1, code(block, slot), 1'b1, target, ClassDynamic);
    ticks(30);
  endtask

  // a dynamic training rewrites a global row beside its other rows and keeps another block's counter
  task automatic case_shared_global_row();
    begin_subcase("global row shared by a dynamic branch and an indirect branch");
    fresh_start();

    // block 'h258 try 0 at field 0 slot 1 of a global macro 3 row, block 'h259 dynamic at field 1 of that row
    indirect_train('h258, 1, code('h600, 0));
    indirect_expect('h258, 1, code('h600, 0), "try 0 before the dynamic training");
    dynamic_train('h259, 2, code('h620, 0));
    indirect_expect('h258, 1, code('h600, 0), "try 0 counter kept by the row write of another block");

    // block 'h200 at counter 1 predicted by try 1, block 'hA00 at bimodal counter 2 in the same field,
    // then block 'h201 writes its bimodal row and the global row of block 'h200 in one cycle
    indirect_train('h200, 1, code('h640, 0));
    indirect_train('h200, 1, code('h650, 0));
    indirect_expect('h200, 1, code('h650, 0), "try 1 after try 0 fell to 1", 1);
    for (int round = 0; round < 2; round++) dynamic_train('hA00, 1, code('h660, 0));
    dynamic_train('h201, 2, code('h670, 0));
    indirect_expect('h200, 1, code('h650, 0), "try 0 counter kept beside a bimodal row write", 1);
    end_subcase();
  endtask

  // A hint transfers at edge h and writes the target register of a self-looping block B at edge h + 1, by rotation
  // for another branch or in place for B's own. The B that leaves F1 at edge h + 1 must go to B (the entry before
  // the write) or to B + 1 (the entry after it), never to the hint's target.
  task automatic case_rewrite_edge();
    logic [47:0] loop_start = code(1100, 0);
    logic [47:0] loop_branch = code(1100, 2);
    logic [47:0] other_branch = code(1200, 1);
    logic [47:0] hint_target = code(1300, 0);
    logic [31:0] controls [2] = '{32'h1F, 32'h1D};
    string       names [4] = '{"jump by rotation", "return by rotation", "not-taken in place", "return in place"};
    begin_subcase("hint written at the edge that a block hitting the entry leaves F1");
    fresh_start();
    foreach (controls[c]) begin
      write_register(RegControl, controls[c]);
      for (int variant = 0; variant < 4; variant++) begin
        for (int offset = 0; offset < 4; offset++) begin
          string       what = $sformatf("CONTROL %02h, %s, hint %0d cycles into the loop", controls[c], names[variant],
                                        offset + 2);
          bit          in_place = variant >= 2;
          logic [47:0] address = in_place ? loop_branch : other_branch;
          int          class_code = variant == 2 ? ClassStaticNotTaken : variant == 0 ? ClassJump : ClassReturn;
          logic [47:0] target = class_code == ClassReturn ? '0 : hint_target;
          longint      edge_cycle;
          int          shown = -1;

          // load the loop branch into the entry that the rotation names next
          if (!in_place) begin
            write_register(RegFlush, 32'h1);
            hint(loop_branch, loop_start, ClassJump);
            for (int k = 1; k < target_entries; k++)
              queue_hint(code(1400 + 4 * k, 1), code(1401 + 4 * k, 0), ClassJump);
            for (int waited = 0; hint_addr_q.size() != 0 && waited < 4000; waited++) tick();
            if (hint_addr_q.size() != 0) fail($sformatf("%s: filler hints never accepted", what));
            ticks(12);
          end else begin
            hint(loop_branch, loop_start, ClassJump);
            // Flush the tables, because a table hit beside the new register target is a legal mix until the prefill
            // lands.
            if (controls[c][1]) begin
              write_register(RegFlush, 32'h2);
              ticks(SweepCycles + 8);
            end
          end

          // run the loop with no bubble and offer the hint inside it
          restart(loop_start);
          log_clear();
          log_on = 1'b1;
          set_ready(1'b1);
          ticks(offset + 2);
          edge_cycle = cycle;
          hint_now(address, target, class_code);
          ticks(10);
          set_ready(1'b0);
          tick();
          log_on = 1'b0;

          for (int k = 0; k < log_addr.size(); k++) begin
            if (log_addr[k][47:5] == hint_target[47:5] || log_addr[k][47:5] == 43'd0)
              fail($sformatf("%s: request %0d to %s in cycle %0d, hint edge %0d", what, k, hex48(log_addr[k]),
                             log_cycle[k], edge_cycle));
            else if (k > 0 && log_taken[k - 1] && log_addr[k] !== loop_start)
              fail($sformatf("%s: request %0d after a taken loop block is %s, expected %s", what, k,
                             hex48(log_addr[k]), hex48(loop_start)));
            if (log_cycle[k] == edge_cycle + 2) shown = k;
          end

          // check the block that left F1 at the write edge and its successor
          if (shown < 0 || shown + 1 >= log_addr.size()) begin
            fail($sformatf("%s: no request in cycle %0d and after it", what, edge_cycle + 2));
          end else begin
            if (log_addr[shown] !== loop_start || log_taken[shown] !== 1'b1 || log_slot[shown] != 2)
              fail($sformatf("%s: request in cycle %0d is %s taken %0d slot %0d, expected the loop block taken at slot 2",
                             what, edge_cycle + 2, hex48(log_addr[shown]), log_taken[shown], log_slot[shown]));
            if (log_addr[shown + 1] !== loop_start && log_addr[shown + 1] !== sequential(loop_start))
              fail($sformatf("%s: request after the block that left F1 at the write edge is %s", what,
                             hex48(log_addr[shown + 1])));
          end
          retire_all();
        end
      end
    end
    write_register(RegControl, 32'h1F);
    end_subcase();
  endtask

  // Restart at the first jump's block and act as a back end that redirects only on a wrong prediction of the
  // jumps. Fetch must reach the last target with no gap of FollowLimit cycles.
  localparam int FollowLimit = 200;

  task automatic follow_jumps(logic [47:0] jumps [2], logic [47:0] targets [2], string what, output int ids [2]);
    logic [47:0] expected = {jumps[0][47:5], 5'd0};
    int          step = 0;
    int          epoch = (epoch_now + 1) % 8;
    int          next = 0;
    int          idle = 0;
    int          awaited = -1;
    bit          reached = 1'b0;

    ids = '{-1, -1};
    log_clear();
    log_on = 1'b1;
    set_ready(1'b1);
    redirect(free_identifier(), expected);
    while (!reached && idle < FollowLimit) begin
      if (next == log_addr.size()) begin
        tick();
        idle++;
        continue;
      end
      next++;
      if (log_epoch[next - 1] != epoch) continue;
      idle = 0;

      // repair a wrong target of the awaited jump
      if (log_addr[next - 1] !== expected && step == 0) begin
        fail($sformatf("%s: restart fetched %s", what, hex48(log_addr[next - 1])));
        break;
      end
      if (log_addr[next - 1] !== expected) begin
        $display("directed: %s: %s follows the jump at %s, redirect to %s", what, hex48(log_addr[next - 1]),
                 hex48(jumps[step - 1]), hex48(expected));
        redirect(awaited, expected, 1'b1, entry_slot(jumps[step - 1]), 1'b1, ClassJump);
        epoch = (epoch + 1) % 8;
        continue;
      end
      if (step == 2) begin
        reached = 1'b1;
        continue;
      end

      // repair a wrong exit of this jump's block, or await its target
      ids[step] = log_id[next - 1];
      awaited = log_id[next - 1];
      expected = targets[step];
      if (!log_taken[next - 1] || int'(log_slot[next - 1]) != entry_slot(jumps[step])) begin
        $display("directed: %s: block %s exits at taken %0d slot %0d, redirect to %s", what,
                 hex48(log_addr[next - 1]), log_taken[next - 1], log_slot[next - 1], hex48(expected));
        redirect(awaited, expected, 1'b1, entry_slot(jumps[step]), 1'b1, ClassJump);
        epoch = (epoch + 1) % 8;
      end
      step++;
    end
    set_ready(1'b0);
    log_on = 1'b0;
    if (!reached)
      fail($sformatf("%s: no request for %0d cycles with %s awaited, fetch stopped", what, FollowLimit,
                     hex48(expected)));
    ticks(4);
  endtask

  // A virtual branch lands on the block and slot of a jump that only the target buffer holds. The jump's block
  // must keep fetching, with no search, before and after the jump retires.
  task automatic case_virtual_jump();
    int          slot = 2;
    logic [42:0] jump_block;
    logic [47:0] jumps [2];
    logic [47:0] targets [2];
    int          ids [2];

    begin_subcase("virtual branch on a jump's block and slot");
    jump_block = (DirectedBase + 43'h600) ^ 43'h1D8_E4E2_7C47;
    jumps[0] = code('h640, 0);
    jumps[1] = slot_in_block(jump_block, slot);
    targets[0] = slot_in_block(jump_block, 0);
    targets[1] = code('h680, 0);
    fresh_start();

    // train the jump, and a jump into its block so that the block is fetched with history 1
    for (int k = 1; k >= 0; k--) begin
      restart({jumps[k][47:5], 5'd0});
      fetch(1);
      retire(log_id[0], 1'b1, jumps[k], 1'b1, targets[k], ClassJump);
      ticks(30);
    end
    write_register(RegTries, 32'h0);
    follow_jumps(jumps, targets, "jump block before the walks", ids);
    expect_register(RegTries, 32'h0, "no search before the walks");

    // train three targets, so that the walks write virtual branch 1 into the jump's set
    for (int round = 0; round < 2; round++)
      for (int k = 0; k < 3; k++) indirect_train('h600, slot, code('h6A0 + 16 * k, 0));

    // reach the jump's block and retire both jumps
    write_register(RegTries, 32'h0);
    follow_jumps(jumps, targets, "jump block after the walks", ids);
    expect_register(RegTries, 32'h0, "no search for the jump block after the walks");
    for (int k = 0; k < 2; k++)
      if (ids[k] >= 0) retire(ids[k], 1'b1, jumps[k], 1'b1, targets[k], ClassJump);
    ticks(30);
    write_register(RegTries, 32'h0);
    follow_jumps(jumps, targets, "jump block after its jump retired", ids);
    expect_register(RegTries, 32'h0, "no search for the jump block after its jump retired");

    // leave a real indirect entry at the jump's slot for the jump's retire to correct
    restart({jumps[1][47:5], 5'd0});
    fetch(1);
    retire(log_id[0], 1'b1, jumps[1], 1'b1, code('h6E0, 0), ClassIndirect);
    ticks(30);
    restart({jumps[1][47:5], 5'd0});
    fetch(1);
    retire(log_id[0], 1'b1, jumps[1], 1'b1, targets[1], ClassJump);
    ticks(30);
    write_register(RegTries, 32'h0);
    follow_jumps(jumps, targets, "jump block after its jump retired over an indirect entry", ids);
    expect_register(RegTries, 32'h0, "no search for the jump block after its jump retired over an indirect entry");
    end_subcase();
  endtask

  // A real indirect entry stays where the code now holds a jump. The failed search must go on to a request that the
  // back end can repair, because the jump owes no redirect.
  task automatic case_stale_indirect();
    logic [47:0] jumps [2];
    logic [47:0] targets [2];
    int          ids [2];
    logic [31:0] tries;

    begin_subcase("failed search on a real indirect entry that the code no longer matches");
    jumps[0] = code('h740, 5);
    jumps[1] = code('h742, 3);
    targets[0] = code('h742, 0);
    targets[1] = code('h748, 0);
    fresh_start();

    // train the jump into the block and the indirect branch that the block held before
    restart(code('h740, 0));
    fetch(1);
    retire(log_id[0], 1'b1, jumps[0], 1'b1, targets[0], ClassJump);
    ticks(30);
    indirect_train('h742, 3, code('h740, 0));

    // reach the block, which now holds a jump at the indirect branch's slot
    write_register(RegTries, 32'h0);
    follow_jumps(jumps, targets, "jump over a stale indirect entry", ids);
    reg_read_word(RegTries, tries);
    if (tries == 0) fail("stale indirect entry: no search, so the case was not reached");
    end_subcase();
  endtask

  // A retire trains a jump in cycle 0 and a hint for the same jump follows in cycle 0, 1 or 2. Redirects right after
  // the retire hold its checkpoint read, and the hint's target must still be the one that stays.
  task automatic case_hint_after_retire();
    begin_subcase("hint prefill after an older retire held by redirects");
    fresh_start();
    for (int delay = 0; delay < 3; delay++) begin
      for (int redirects = 0; redirects < 4; redirects++) begin
        int block = 'h180 + 8 * (4 * delay + redirects);
        logic [47:0] first_target = code('h400 + 4 * (4 * delay + redirects), 0);
        logic [47:0] second_target = code('h480 + 4 * (4 * delay + redirects), 0);
        string what = $sformatf("hint at cycle %0d, %0d redirects", delay, redirects);
        if (redirects != 0 && redirects <= delay) continue;
        restart(code(block, 0));
        fetch(2);

        // drive the retire, the hint and the redirects cycle by cycle
        for (int k = 0; k < 4; k++) begin
          if (k == 0) begin
            be_retire_valid = 1'b1;
            be_retire_id = 6'(log_id[0]);
            be_retire_branch = 1'b1;
            be_retire_addr = code(block, 5);
            be_retire_taken = 1'b1;
            be_retire_target = first_target;
            be_retire_class = 3'(ClassJump);
            be_retire_last = 1'b1;
          end
          if (k == delay) begin
            if (dec_hint_ready !== 1'b1) fail($sformatf("%s: dec_hint_ready low", what));
            queue_hint(code(block, 5), second_target, ClassJump);
            dec_hint_valid = 1'b1;
            dec_hint_addr = code(block, 5);
            dec_hint_target = second_target;
            dec_hint_class = 3'(ClassJump);
          end
          if (k >= 1 && k <= redirects) redirect_now(log_id[1], code(block + 64, 0));
          tick();
        end
        ticks(40);
        retire(log_id[1]);
        ticks(10);

        // leave the jump to the target buffer alone
        write_register(RegFlush, 32'h1);
        restart(code(block, 0));
        fetch(2);
        expect_request(0, code(block, 0), 1'b1, 5, what);
        expect_request(1, second_target, 1'b0, 0, what);
      end
    end
    end_subcase();
  endtask

  // Five blocks retire in consecutive cycles while redirects hold the retire queue, so the fifth retire pushes the
  // first out. The block at shared_at retires a jump at slot 5 that a hint offered at hint_at also names, and the
  // older of the two must run first, the retire on a tie.
  task automatic pushed_out_round(int trial, bit first_trains, int hint_at, int shared_at);
    int block = 'h200 + 8 * trial;
    logic [47:0] retire_target = code('h500 + 4 * trial, 0);
    logic [47:0] hint_target = code('h580 + 4 * trial, 0);
    logic [47:0] expected = shared_at > hint_at ? retire_target : hint_target;
    string first = "without branch";
    string what;
    if (first_trains) first = "with training";
    what = $sformatf("first retire %s, hint at cycle %0d, jump retired at cycle %0d", first, hint_at, shared_at);
    restart(code(block, 0));
    fetch(5);
    for (int k = 0; k < 5; k++) expect_request(k, code(block + k, 0), 1'b0, 0, {what, ": fetched path"});
    write_register(RegDropped, 32'h0);

    // drive the retires, the hint and the redirects cycle by cycle
    for (int k = 0; k < 5; k++) begin
      be_retire_valid = 1'b1;
      be_retire_id = 6'(log_id[k]);
      be_retire_branch = k != 0 || first_trains;
      be_retire_addr = code(block + k, 0);
      be_retire_taken = 1'b0;
      be_retire_target = '0;
      be_retire_class = 3'(ClassDynamic);
      be_retire_last = 1'b1;
      if (k == shared_at) begin
        be_retire_branch = 1'b1;
        be_retire_addr = code(block + k, 5);
        be_retire_taken = 1'b1;
        be_retire_target = retire_target;
        be_retire_class = 3'(ClassJump);
      end
      if (k == hint_at) begin
        if (dec_hint_ready !== 1'b1) fail($sformatf("%s: dec_hint_ready low", what));
        queue_hint(code(block + shared_at, 5), hint_target, ClassJump);
        dec_hint_valid = 1'b1;
        dec_hint_addr = code(block + shared_at, 5);
        dec_hint_target = hint_target;
        dec_hint_class = 3'(ClassJump);
      end
      if (k < 4) redirect_now(log_id[4], code(block + 64, 0));
      tick();
    end
    ticks(60);
    expect_register(RegDropped, 32'(first_trains), {what, ": training dropped"});

    // leave the jump to the target buffer alone
    write_register(RegFlush, 32'h1);
    restart(code(block + shared_at, 0));
    fetch(2);
    expect_request(0, code(block + shared_at, 0), 1'b1, 5, what);
    expect_request(1, expected, 1'b0, 0, what);
  endtask

  // Four retires wait behind redirects when a hint for the jump of the fourth arrives, and a redirect naming a free
  // identifier then discards them. The hint must not wait for training that never starts.
  task automatic discarded_round(int trial);
    int block = 'h200 + 8 * trial;
    logic [47:0] retire_target = code('h500 + 4 * trial, 0);
    logic [47:0] hint_target = code('h580 + 4 * trial, 0);
    string what = "queued retires discarded by a restart while the hint waits";
    restart(code(block, 0));
    fetch(4);
    for (int k = 0; k < 4; k++) expect_request(k, code(block + k, 0), 1'b0, 0, {what, ": fetched path"});

    // drive the retires, the hint and the redirects cycle by cycle
    for (int k = 0; k < 5; k++) begin
      if (k < 4) begin
        be_retire_valid = 1'b1;
        be_retire_id = 6'(log_id[k]);
        be_retire_branch = 1'b1;
        be_retire_addr = code(block + k, 0);
        be_retire_taken = 1'b0;
        be_retire_target = '0;
        be_retire_class = 3'(ClassDynamic);
        be_retire_last = 1'b1;
        redirect_now(log_id[3], code(block + 64, 0));
      end else begin
        redirect_now(free_identifier(), code(block + 64, 0));
      end
      if (k == 3) begin
        be_retire_addr = code(block + k, 5);
        be_retire_taken = 1'b1;
        be_retire_target = retire_target;
        be_retire_class = 3'(ClassJump);
        if (dec_hint_ready !== 1'b1) fail($sformatf("%s: dec_hint_ready low", what));
        queue_hint(code(block + k, 5), hint_target, ClassJump);
        dec_hint_valid = 1'b1;
        dec_hint_addr = code(block + k, 5);
        dec_hint_target = hint_target;
        dec_hint_class = 3'(ClassJump);
      end
      tick();
    end
    ticks(60);
    if (dec_hint_ready !== 1'b1) fail($sformatf("%s: dec_hint_ready still low", what));

    // leave the jump to the target buffer alone
    write_register(RegFlush, 32'h1);
    restart(code(block + 3, 0));
    fetch(2);
    expect_request(0, code(block + 3, 0), 1'b1, 5, what);
    expect_request(1, hint_target, 1'b0, 0, what);
  endtask

  task automatic case_hint_after_push_out();
    begin_subcase("hint prefill after older retires leave the queue untrained");
    fresh_start();
    pushed_out_round(0, 1'b1, 3, 4);
    pushed_out_round(1, 1'b1, 2, 3);
    pushed_out_round(2, 1'b1, 3, 3);
    pushed_out_round(3, 1'b1, 4, 4);
    pushed_out_round(4, 1'b0, 3, 3);
    pushed_out_round(5, 1'b0, 2, 3);
    discarded_round(6);
    end_subcase();
  endtask

  // Drop reg_rst_n a number of quarter clk periods from the core reset release, which the bench makes at a
  // negedge, so that edge 3 of the release either reads the written address or the default.
  task automatic address_reset_round(int quarters, logic [47:0] address, logic [47:0] expected, string what);
    longint release_at;

    // set the address and hold the core reset
    write_register(RegResetLo, address[31:0]);
    write_register(RegResetHi, {16'h0, address[47:32]});
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    ticks(4);
    release_at = cycle + 2;

    // drop reg_rst_n around the release
    if (quarters < 0) begin
      #((8 + quarters) * period_ns / 4.0);
      reg_rst_n = 1'b0;
    end
    while (cycle < release_at) tick();
    rst_n = 1'b1;
    reset_address_reg = expected;
    core_released();
    reset_address_reg = DefaultResetAddress;
    if (quarters > 0) begin
      #(quarters * period_ns / 4.0);
      reg_rst_n = 1'b0;
    end
    $display("directed: reg_rst_n %0d quarter periods from the release, first fetch expected at %s", quarters,
             hex48(expected));

    fetch(1);
    expect_request(0, expected, 1'b0, 0, what);
    ticks(24);
    reg_rst_n = 1'b1;
    ticks(4);
    expect_register(RegResetLo, DefaultResetAddress[31:0], what);
  endtask

  // The third clk edge that samples reg_rst_n low meets edge 3 of the release only when reg_rst_n falls in the
  // high phase just before the release, where a first synchronizer stage on the falling edge is one edge early.
  task automatic case_address_reset_edge();
    logic [47:0] address = 48'h0034_5678_9AB0;
    begin_subcase("reset address returns at the third clk edge that samples reg_rst_n low");
    fresh_start();
    address_reset_round(-5, address, DefaultResetAddress, "reg_rst_n low from edge 0, default at edge 2");
    address_reset_round(-1, address + 48'h40, address + 48'h40, "reg_rst_n low from edge 1 in the high phase");
    address_reset_round(1, address + 48'h80, address + 48'h80, "reg_rst_n low from edge 1 in the low phase");
    end_subcase();
  endtask

  // each sub-case runs in its own process, which keeps the simulator's generated functions small
  int directed_now = -1;

  initial begin
    wait (directed_now == 0);
    case_r1();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 1);
    case_r2();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 2);
    case_r3();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 3);
    case_r4();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 4);
    case_r5();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 5);
    case_r6();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 6);
    case_r7();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 7);
    case_r8();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 8);
    case_r9();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 9);
    case_r10();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 10);
    case_r11();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 11);
    case_r12();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 12);
    case_r13();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 13);
    case_r14();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 14);
    case_r15();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 15);
    case_r16();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 16);
    case_r17();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 17);
    case_r19();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 18);
    case_r20();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 19);
    case_r22();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 20);
    case_s1();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 21);
    case_enables();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 22);
    case_dropped();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 23);
    case_replacement();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 24);
    case_counters();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 25);
    case_votes();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 26);
    case_flush_pending();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 27);
    case_entries();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 28);
    case_table_choice();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 29);
    case_rows();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 30);
    case_global_rows();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 31);
    case_stack_depth();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 32);
    case_update_order();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 33);
    case_register_counters();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 34);
    case_held_rows();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 35);
    case_flushed_entry();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 36);
    case_held_merge();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 37);
    case_shared_global_row();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 38);
    case_held_update();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 39);
    case_walk_use();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 40);
    case_stack_unwind();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 41);
    case_return_entries();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 42);
    case_set_neighbours();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 43);
    case_rewrite_edge();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 45);
    case_hint_after_retire();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 44);
    case_virtual_jump();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 46);
    case_hint_after_push_out();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 47);
    case_address_reset_edge();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 48);
    case_stale_indirect();
    directed_now = -1;
  end

  initial begin
    wait (directed_now == 49);
    case_held_lookup();
    directed_now = -1;
  end

  task automatic directed_step(int step);
    directed_now = step;
    wait (directed_now == -1);
  endtask

  task automatic run_directed();
    cycle_limit = 65000;
    probe_target_entries();
    $display("directed: %0d target registers", target_entries);
    for (int step = 0; step < 17; step++) directed_step(step);
    $display("directed: R18 scan chains are stitched in the netlist and checked by the scan shift simulation; R22 drives scan_in with scan_en low");
    directed_step(17);
    directed_step(18);
    $display("directed: R21 utilization is a floorplan figure with nothing at the ports, checked by the floorplan script");
    directed_step(19);
    directed_step(20);
    directed_step(21);
    directed_step(22);
    directed_step(23);
    directed_step(24);
    directed_step(25);
    for (int step = 26; step < 43; step++) directed_step(step);
    directed_step(43);
    directed_step(44);
    directed_step(45);
    directed_step(46);
    directed_step(47);
    directed_step(48);
    directed_step(49);
    $display("directed: %0d sub-cases passed, %0d failed", subcases_passed, subcases_failed);
  endtask

  // run selection

  int run_now = -1;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    @(cycle_start);
    case (test_name)
      "workload":   run_now = 0;
      "idle":       run_now = 1;
      "core_reset": run_now = 2;
      "reg_reset":  run_now = 3;
      "regs":       run_now = 4;
      "directed":   run_now = 5;
      "cases":      run_now = 6;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin
    wait (run_now == 0);
    run_workload();
    finish_run();
  end

  initial begin
    wait (run_now == 1);
    run_idle();
    finish_run();
  end

  initial begin
    wait (run_now == 2);
    run_core_reset();
    finish_run();
  end

  initial begin
    wait (run_now == 3);
    run_reg_reset();
    finish_run();
  end

  initial begin
    wait (run_now == 4);
    run_regs();
    finish_run();
  end

  initial begin
    wait (run_now == 5);
    run_directed();
    finish_run();
  end

  initial begin
    wait (run_now == 6);
    run_cases();
    finish_run();
  end

  // watchdog in time, for waits that stop the core cycle
  initial begin
    #(100000.0);
    fail("watchdog: time limit");
    finish_run();
  end

endmodule
