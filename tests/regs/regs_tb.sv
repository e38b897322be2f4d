`timescale 1ns/1ps

// Register port crossing test
module regs_tb;

  localparam logic [15:0] AddrControl = 16'h0000;
  localparam logic [15:0] AddrFlush = 16'h0004;
  localparam logic [15:0] AddrResetLow = 16'h0008;
  localparam logic [15:0] AddrResetHigh = 16'h000C;
  localparam logic [15:0] AddrStatus = 16'h0010;
  localparam logic [15:0] AddrCounters = 16'h0020;
  localparam int          Timeout = 200;

  logic        clk = 1'b0;
  logic        reg_clk = 1'b0;
  logic        core_reset;
  logic        reg_reset;
  logic        reg_req;
  logic        reg_ack;
  logic        reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic [4:0]  control;
  logic        flush_target_registers;
  logic        flush_tables;
  logic        flush_history;
  logic [47:0] reset_address;
  logic        status_sweep;
  logic        status_waiting;
  logic [6:0]  status_ids_in_use;
  logic [7:0]  count_event;

  bpu_regs dut (
    .clk                    (clk),
    .core_reset             (core_reset),
    .address_reset          (reg_reset),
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
    .status_sweep           (status_sweep),
    .status_waiting         (status_waiting),
    .status_ids_in_use      (status_ids_in_use),
    .count_event            (count_event)
  );

  // Clocks, reg_clk with edge jitter
  always #0.625 clk = ~clk;

  real half_period;

  always begin
    half_period = 2.3 + $urandom_range(0, 400) / 1000.0;
    #(half_period);
    reg_clk = ~reg_clk;
  end

  int          errors = 0;
  int          flush_pulses [3];
  int          flush_wide;
  logic        abort = 1'b0;
  logic [31:0] value;
  logic [31:0] low_before;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0d ns: %s", $time, what);
    end
  endtask

  // Count flush pulses and catch any wider than one cycle
  always @(posedge clk) begin
    if (flush_target_registers) flush_pulses[0]++;
    if (flush_tables) flush_pulses[1]++;
    if (flush_history) flush_pulses[2]++;
  end

  logic flush_previous = 1'b0;
  always @(posedge clk) begin
    if ((flush_target_registers || flush_tables || flush_history) && flush_previous) flush_wide++;
    flush_previous <= flush_target_registers | flush_tables | flush_history;
  end

  // Watch the outputs for unknown values once the port is out of reset
  logic checking = 1'b0;
  always @(negedge reg_clk) begin
    if (checking && (^reg_ack === 1'bx || ^reg_rdata === 1'bx)) fail("unknown value on reg_ack or reg_rdata");
  end

  // Run one four-phase access as the register master
  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] read_data);
    int waited;
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (!reg_ack && !abort && waited < Timeout);
    if (abort) return;
    if (waited >= Timeout) fail($sformatf("no reg_ack for address %h", address));
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_write = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack && !abort && waited < Timeout);
    if (waited >= Timeout) fail("reg_ack stuck high");
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    access(1'b0, address, 32'hFFFF_FFFF, data);
    if (data !== expected) fail($sformatf("%s: address %h read %h, expected %h", what, address, data, expected));
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    core_reset = 1'b0;
  endtask

  task automatic reg_port_reset;
    @(negedge reg_clk);
    reg_reset = 1'b1;
    reg_req = 1'b0;
    repeat (4) @(negedge reg_clk);
    if (reg_ack !== 1'b0) fail("reg_ack high during the register port reset");
    reg_reset = 1'b0;
  endtask

  task automatic expect_core_idle(input string what);
    repeat (20) @(negedge clk);
    if (dut.access_pending !== 1'b0 || dut.ack_level !== 1'b0) fail($sformatf("%s: core side not idle", what));
  endtask

  // Raise events on the counters, counter k k+1 times per round
  task automatic count_events(input int rounds);
    for (int round = 0; round < rounds; round++) begin
      for (int k = 0; k < 8; k++) begin
        @(negedge clk);
        for (int bit_index = 0; bit_index < 8; bit_index++) count_event[bit_index] = bit_index >= k;
      end
    end
    @(negedge clk);
    count_event = '0;
  endtask

  // Interrupt a write to CONTROL with a register port reset when the handshake reaches a phase
  task automatic interrupt_write(input int phase, input logic [31:0] data);
    logic [31:0] unused;
    logic [31:0] seen;
    fork
      access(1'b1, AddrControl, data, unused);
      begin
        case (phase)
          0: wait (dut.loading === 1'b1);
          1: wait (dut.request_level === 1'b1 && dut.request_seen === 1'b0);
          2: wait (dut.access_pending === 1'b1);
          3: wait (dut.ack_level === 1'b1 && reg_ack === 1'b0);
          4: wait (reg_ack === 1'b1 && dut.request_level === 1'b1);
          default: wait (reg_ack === 1'b1 && dut.request_level === 1'b0);
        endcase
        abort = 1'b1;
        reg_port_reset();
        abort = 1'b0;
      end
    join
    expect_core_idle($sformatf("register port reset in phase %0d", phase));
    access(1'b0, AddrControl, 32'd0, seen);
    if (seen !== (phase == 0 ? low_before : {27'd0, data[4:0]})) begin
      fail($sformatf("phase %0d: CONTROL %h, before %h", phase, seen, low_before));
    end
    low_before = seen;
  endtask

  initial begin
    core_reset = 1'b1;
    reg_reset = 1'b1;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    status_sweep = 1'b0;
    status_waiting = 1'b0;
    status_ids_in_use = '0;
    count_event = '0;
    flush_wide = 0;
    for (int k = 0; k < 3; k++) flush_pulses[k] = 0;
    repeat (6) @(negedge reg_clk);
    reg_reset = 1'b0;
    @(negedge clk);
    core_reset = 1'b0;
    checking = 1'b1;

    // Read the defaults
    $display("regs test: defaults");
    if (control !== 5'h1F || reset_address !== 48'h0000_0001_0000) fail("default outputs");
    expect_register(AddrControl, 32'h0000_001F, "CONTROL default");
    expect_register(AddrFlush, 32'h0, "FLUSH reads zero");
    expect_register(AddrResetLow, 32'h0001_0000, "RESET_LO default");
    expect_register(AddrResetHigh, 32'h0, "RESET_HI default");
    expect_register(AddrStatus, 32'h0, "STATUS");
    for (int k = 0; k < 8; k++) expect_register(AddrCounters + 16'(4 * k), 32'h0, "counter default");

    // Write and read back
    $display("regs test: write and read back");
    write_register(AddrControl, 32'hFFFF_FFEA);
    expect_register(AddrControl, 32'h0000_000A, "CONTROL");
    if (control !== 5'h0A) fail("control output");
    write_register(AddrResetLow, 32'hDEAD_BEEF);
    write_register(AddrResetHigh, 32'h1234_5678);
    expect_register(AddrResetLow, 32'hDEAD_BEEC, "RESET_LO");
    expect_register(AddrResetHigh, 32'h0000_5678, "RESET_HI");
    if (reset_address !== 48'h5678_DEAD_BEEC) fail($sformatf("reset_address %h", reset_address));
    write_register(16'h0014, 32'hFFFF_FFFF);
    write_register(16'h0001, 32'hFFFF_FFFF);
    write_register(AddrStatus, 32'hFFFF_FFFF);
    expect_register(AddrControl, 32'h0000_000A, "CONTROL after unmapped writes");
    expect_register(AddrResetLow, 32'hDEAD_BEEC, "RESET_LO after unmapped writes");
    expect_register(AddrResetHigh, 32'h0000_5678, "RESET_HI after unmapped writes");
    expect_register(16'h0014, 32'h0, "unmapped 0x14");
    expect_register(16'h0001, 32'h0, "unaligned 0x01");
    expect_register(16'h0021, 32'h0, "unaligned 0x21");
    expect_register(16'h0040, 32'h0, "unmapped 0x40");
    expect_register(16'h1020, 32'h0, "unmapped 0x1020");
    expect_register(16'hFFFC, 32'h0, "unmapped 0xFFFC");

    // Read status inputs
    status_sweep = 1'b1;
    status_waiting = 1'b0;
    status_ids_in_use = 7'h2A;
    expect_register(AddrStatus, 32'h0000_00A9, "STATUS");
    status_sweep = 1'b0;
    status_waiting = 1'b1;
    status_ids_in_use = 7'h40;
    expect_register(AddrStatus, 32'h0000_0102, "STATUS");

    // Pulse flushes
    $display("regs test: flush pulses");
    write_register(AddrFlush, 32'h0000_0007);
    write_register(AddrFlush, 32'h0000_0002);
    write_register(AddrFlush, 32'hFFFF_FFF8);
    repeat (4) @(negedge clk);
    if (flush_pulses[0] != 1 || flush_pulses[1] != 2 || flush_pulses[2] != 1 || flush_wide != 0) begin
      fail($sformatf("flush pulses %0d %0d %0d, wide %0d", flush_pulses[0], flush_pulses[1], flush_pulses[2], flush_wide));
    end

    // Count, read and clear
    $display("regs test: counters");
    count_events(5);
    for (int k = 0; k < 8; k++) expect_register(AddrCounters + 16'(4 * k), 32'(5 * (k + 1)), "counter");
    write_register(AddrCounters + 16'd12, 32'h1234_5678);
    expect_register(AddrCounters + 16'd12, 32'h0, "cleared counter");
    expect_register(AddrCounters + 16'd16, 32'd25, "counter next to the cleared one");

    // Core reset after the core took a read: old data, registers back to default
    $display("regs test: core reset across accesses");
    fork
      expect_register(AddrResetLow, 32'hDEAD_BEEC, "read taken before a core reset");
      begin
        wait (dut.access_pending === 1'b1);
        #0.1;
        core_reset = 1'b1;
        repeat (12) @(negedge clk);
        core_reset = 1'b0;
      end
    join
    if (control !== 5'h1F) fail("control after core reset");
    if (reset_address !== 48'h5678_DEAD_BEEC) fail("reset address lost in a core reset");
    expect_register(AddrCounters + 16'd16, 32'h0, "counter after core reset");

    // Core reset once the acknowledge is up
    write_register(AddrResetLow, 32'h0BAD_F00D);
    fork
      expect_register(AddrResetLow, 32'h0BAD_F00C, "read acknowledged before a core reset");
      begin
        wait (dut.ack_level === 1'b1);
        @(negedge clk);
        core_reset = 1'b1;
        repeat (40) @(negedge clk);
        core_reset = 1'b0;
      end
    join
    expect_register(AddrResetLow, 32'h0BAD_F00C, "RESET_LO kept over a core reset");

    // Write taken before a core reset: the reset wins
    fork
      write_register(AddrControl, 32'h3);
      begin
        wait (dut.access_pending === 1'b1);
        #0.1;
        core_reset = 1'b1;
        repeat (8) @(negedge clk);
        core_reset = 1'b0;
      end
    join
    expect_register(AddrControl, 32'h1F, "CONTROL after a write taken at core reset");

    // A new access waits for the end of a core reset
    write_register(AddrResetLow, 32'h4444_4444);
    fork
      begin
        wait (dut.take === 1'b1);
        #0.1;
        core_reset = 1'b1;
        repeat (80) begin
          @(negedge clk);
          if (reg_ack !== 1'b0) fail("reg_ack during core reset");
        end
        core_reset = 1'b0;
      end
      expect_register(AddrResetLow, 32'h4444_4444, "read held over a core reset");
    join

    // Register port reset in every phase of the handshake
    $display("regs test: register port reset");
    low_before = 32'h0000_001F;
    for (int phase = 0; phase < 6; phase++) begin
      interrupt_write(phase, 32'h1000_0000 * (phase + 1) + 32'(phase + 2));
    end
    write_register(AddrControl, 32'h15);
    expect_register(AddrControl, 32'h15, "CONTROL after register port resets");

    // Return the reset address to its default with a register port reset
    write_register(AddrResetLow, 32'h7777_7777);
    reg_port_reset();
    expect_register(AddrResetLow, 32'h0001_0000, "RESET_LO after a register port reset");
    expect_register(AddrControl, 32'h15, "CONTROL kept over a register port reset");

    // Random traffic
    $display("regs test: random accesses");
    for (int n = 0; n < 200; n++) begin
      value = $urandom;
      case ($urandom_range(0, 2))
        0: begin
          write_register(AddrControl, value);
          expect_register(AddrControl, {27'd0, value[4:0]}, "random CONTROL");
        end
        1: begin
          write_register(AddrResetLow, value);
          expect_register(AddrResetLow, {value[31:2], 2'b00}, "random RESET_LO");
        end
        default: begin
          write_register(AddrResetHigh, value);
          expect_register(AddrResetHigh, {16'd0, value[15:0]}, "random RESET_HI");
        end
      endcase
    end

    if (errors == 0) begin
      $display("REGS TEST PASS");
    end else begin
      $display("REGS TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #2ms;
    $display("REGS TEST FAIL (watchdog)");
    $finish;
  end

endmodule
