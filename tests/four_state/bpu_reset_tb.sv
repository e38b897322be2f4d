`timescale 1ns/1ps

// Four-state reset test
module bpu_reset_tb;

  localparam real ClkPeriod = 1.25;
  localparam real RegClkPeriod = 5.0;
  localparam int  ResetCycles = 4;
  localparam int  IdleCycles = 320;
  localparam int  ErrorLimit = 20;

  // ports, every input unknown until driven
  logic        clk = 1'b0;
  logic        rst_n;
  logic        ic_req_valid;
  logic        ic_req_ready;
  logic [47:0] ic_req_addr;
  logic [5:0]  ic_req_id;
  logic [2:0]  ic_req_epoch;
  logic        ic_req_taken;
  logic [2:0]  ic_req_exit_slot;
  logic        dec_hint_valid;
  logic        dec_hint_ready;
  logic [47:0] dec_hint_addr;
  logic [47:0] dec_hint_target;
  logic [2:0]  dec_hint_class;
  logic        be_redirect_valid;
  logic [5:0]  be_redirect_id;
  logic [47:0] be_redirect_addr;
  logic        be_redirect_branch;
  logic [2:0]  be_redirect_slot;
  logic        be_redirect_taken;
  logic [2:0]  be_redirect_class;
  logic        be_retire_valid;
  logic [5:0]  be_retire_id;
  logic        be_retire_branch;
  logic [47:0] be_retire_addr;
  logic        be_retire_taken;
  logic [47:0] be_retire_target;
  logic [2:0]  be_retire_class;
  logic        be_retire_last;
  logic        reg_clk = 1'b0;
  logic        reg_rst_n;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        scan_en;
  logic [7:0]  scan_in;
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

  // clocks
  always #(ClkPeriod / 2.0) clk = ~clk;

  initial begin
    #(0.37);
    forever #(RegClkPeriod / 2.0) reg_clk = ~reg_clk;
  end

  // run state
  string  fault = "none";
  string  phase = "power-up";
  int     errors = 0;
  longint core_samples = 0;
  longint reg_samples = 0;
  bit     watch_core = 1'b0;
  bit     watch_reg = 1'b0;
  bit     core_held = 1'b0;
  bit     reg_held = 1'b0;
  longint cycle = 0;
  longint first_request = -1;
  longint first_hint_ready = -1;
  longint release_cycle = 0;

  always @(posedge clk) cycle++;

  // Icarus 13 misreads $isunknown of a concatenation of ports, so test the reduction instead
  function automatic bit unknown(logic [63:0] value);
    return ^value === 1'bx;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors <= ErrorLimit) $display("ERROR %0.3f ns, cycle %0d, %s: %s", $realtime, cycle, phase, message);
  endfunction

  // check the clk-domain outputs in the middle of each cycle
  always @(negedge clk) begin
    if (core_held) begin
      if (ic_req_valid !== 1'b0) fail($sformatf("ic_req_valid is %b during core reset", ic_req_valid));
      if (dec_hint_ready !== 1'b0) fail($sformatf("dec_hint_ready is %b during core reset", dec_hint_ready));
    end
    if (watch_core) begin
      core_samples++;
      if (unknown(ic_req_valid)) fail($sformatf("ic_req_valid is %b", ic_req_valid));
      if (unknown(dec_hint_ready)) fail($sformatf("dec_hint_ready is %b", dec_hint_ready));
      if (unknown(scan_out)) fail($sformatf("scan_out is %b", scan_out));
      if (ic_req_valid === 1'b1 && unknown({ic_req_addr, ic_req_id, ic_req_epoch, ic_req_taken, ic_req_exit_slot}))
        fail($sformatf("request fields unknown with ic_req_valid high: addr %h id %b epoch %b taken %b slot %b",
                       ic_req_addr, ic_req_id, ic_req_epoch, ic_req_taken, ic_req_exit_slot));
      if (ic_req_valid === 1'b1 && first_request < 0) first_request = cycle - release_cycle + 1;
      if (dec_hint_ready === 1'b1 && first_hint_ready < 0) first_hint_ready = cycle - release_cycle + 1;
    end
  end

  // check the reg_clk-domain outputs in the middle of each reg_clk cycle
  always @(negedge reg_clk) begin
    if (reg_held && reg_ack !== 1'b0) fail($sformatf("reg_ack is %b during register-port reset", reg_ack));
    if (watch_reg) begin
      reg_samples++;
      if (unknown(reg_ack)) fail($sformatf("reg_ack is %b", reg_ack));
      if (unknown(reg_rdata)) fail($sformatf("reg_rdata is %h", reg_rdata));
    end
  end

  // drive the request and valid inputs to their idle levels
  task automatic drive_idle();
    ic_req_ready = 1'b0;
    dec_hint_valid = 1'b0;
    be_redirect_valid = 1'b0;
    be_retire_valid = 1'b0;
    reg_req = 1'b0;
    scan_en = 1'b0;
  endtask

  // let the block run idle, counting cycles as the Interface specification does (cycle 1 ends with edge 1)
  task automatic idle_run(string name, bit after_core_reset);
    phase = name;
    first_request = -1;
    first_hint_ready = -1;
    repeat (IdleCycles) @(posedge clk);
    if (after_core_reset)
      $display("four_state: %s: %0d cycles idle, ic_req_valid first high in cycle %0d, dec_hint_ready in cycle %0d",
               name, IdleCycles, first_request, first_hint_ready);
    else
      $display("four_state: %s: %0d cycles idle", name, IdleCycles);
  endtask

  task automatic core_reset_alone();
    phase = "core reset alone";
    $display("four_state: rst_n low for %0d cycles", ResetCycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    core_held = 1'b1;
    repeat (ResetCycles - 1) @(negedge clk);
    core_held = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
    idle_run("after core reset alone", 1'b1);
  endtask

  task automatic reg_reset_alone();
    phase = "register-port reset alone";
    $display("four_state: reg_rst_n low for %0d reg_clk cycles", ResetCycles);
    @(negedge reg_clk);
    reg_rst_n = 1'b0;
    repeat (3) @(posedge reg_clk);
    reg_held = 1'b1;
    repeat (ResetCycles - 2) @(negedge reg_clk);
    reg_held = 1'b0;
    reg_rst_n = 1'b1;
    @(negedge reg_clk);
    if (reg_rdata !== 32'h0) fail($sformatf("reg_rdata is %h after a register-port reset, expected 0", reg_rdata));
    idle_run("after register-port reset alone", 1'b0);
  endtask

  // read CONTROL through the four-phase handshake
  task automatic read_control();
    int waited = 0;
    phase = "register read";
    @(negedge reg_clk);
    reg_addr = 16'h0000;
    reg_write = 1'b0;
    reg_wdata = '0;
    reg_req = 1'b1;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) fail("no reg_ack for a read of CONTROL");
    else if (reg_rdata !== 32'h0000_001F) fail($sformatf("CONTROL reads %h, expected 0000001f", reg_rdata));
    else $display("four_state: CONTROL reads %h after %0d reg_clk cycles", reg_rdata, waited);
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) fail("reg_ack stays high after reg_req fell");
    reg_addr = 'x;
    reg_write = 1'b0;
    reg_wdata = 'x;
  endtask

  initial begin
    void'($value$plusargs("fault=%s", fault));
    if (fault != "none" && fault != "core_reset" && fault != "reg_reset") begin
      $display("ERROR unknown fault %s", fault);
      $display("FOUR STATE FAIL");
      $finish;
    end
    if (fault != "none") $display("four_state: fault %s planted", fault);

    // power-up with every input unknown
    $display("four_state: every input unknown for 4 cycles");
    repeat (4) @(negedge clk);

    // assert both resets for the least time allowed, with scan_en low and other inputs still unknown, unless a
    // fault leaves one pin unknown
    if (fault == "core_reset") $display("four_state: reg_rst_n low for %0d reg_clk cycles, rst_n left unknown", ResetCycles);
    else if (fault == "reg_reset") $display("four_state: rst_n low for %0d reg_clk cycles, reg_rst_n left unknown", ResetCycles);
    else $display("four_state: rst_n and reg_rst_n low for %0d reg_clk cycles", ResetCycles);
    if (fault != "core_reset") rst_n = 1'b0;
    if (fault != "reg_reset") reg_rst_n = 1'b0;
    scan_en = 1'b0;

    // check the outputs from the third reg_clk edge, after which both synchronized resets have acted
    repeat (3) @(posedge reg_clk);
    drive_idle();
    reg_write = 1'b0;
    core_held = fault != "core_reset";
    reg_held = fault != "reg_reset";
    repeat (ResetCycles - 2) @(negedge reg_clk);

    // release both, data inputs stay unknown
    @(negedge clk);
    core_held = 1'b0;
    reg_held = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
    phase = "after both resets";
    watch_core = 1'b1;
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
    watch_reg = 1'b1;
    idle_run("after both resets", 1'b1);

    core_reset_alone();
    reg_reset_alone();
    read_control();

    $display("four_state: %0d clk and %0d reg_clk samples checked", core_samples, reg_samples);
    if (errors > ErrorLimit) $display("ERROR %0d more errors not shown", errors - ErrorLimit);
    if (errors == 0) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

  // stop a hung run
  initial begin
    #(20000.0);
    $display("ERROR watchdog: run longer than 20 us");
    $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
