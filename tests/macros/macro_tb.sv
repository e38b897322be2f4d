`timescale 1ns/1ps

// Memory wrapper and macro model test
module macro_tb;

  localparam int Rows = 256;
  localparam int QueueRows = 64;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // SRAM wrappers, driven together
  logic         ce;
  logic         we;
  logic [7:0]   addr;
  logic [63:0]  wdata;
  logic [63:0]  narrow_rdata;
  logic [127:0] wide_rdata;

  bpu_sram_256x64 u_narrow (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wdata),
    .rdata (narrow_rdata)
  );

  bpu_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (ce),
    .we    (we),
    .addr  (addr),
    .wdata (wide_of(wdata)),
    .rdata (wide_rdata)
  );

  // register file wrapper
  logic        read;
  logic [5:0]  read_addr;
  logic [63:0] read_data;
  logic        write;
  logic [5:0]  write_addr;
  logic [63:0] write_data;

  bpu_regfile_64x64 u_queue (
    .clk        (clk),
    .read       (read),
    .read_addr  (read_addr),
    .read_data  (read_data),
    .write      (write),
    .write_addr (write_addr),
    .write_data (write_data)
  );

  // register file model with a partial write mask
  logic [63:0] mask;
  logic [63:0] masked_rdata;

  fakeregfile_64x64 u_masked (
    .rclk      (clk),
    .ren_in    (read),
    .raddr_in  (read_addr),
    .rdata_out (masked_rdata),
    .wclk      (clk),
    .wen_in    (write),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  (mask)
  );

  int          errors = 0;
  logic        probe;
  logic [63:0] expected_masked;
  bit          four_state;

  function automatic logic [127:0] wide_of(input logic [63:0] data);
    return {data ^ 64'hF0F0_1234_0F0F_4321, data};
  endfunction

  function automatic logic [63:0] pattern(input int seed, input int row);
    return {32'(row * 32'h9E37_79B1 + seed), 32'(row * 40503 ^ (seed << 3) ^ 32'h5A5A_0000)};
  endfunction

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at %0d ns: %s", $time, what);
    end
  endtask

  // Run one SRAM cycle, return after its edge
  task automatic sram_cycle(input logic c, input logic w, input logic [7:0] a, input logic [63:0] d);
    ce = c;
    we = w;
    addr = a;
    wdata = d;
    @(negedge clk);
  endtask

  task automatic expect_sram(input logic [63:0] data, input string what);
    if (narrow_rdata !== data) begin
      fail($sformatf("256x64 %s: read %h, expected %h", what, narrow_rdata, data));
    end
    if (wide_rdata !== wide_of(data)) begin
      fail($sformatf("256x128 %s: read %h, expected %h", what, wide_rdata, wide_of(data)));
    end
  endtask

  task automatic expect_sram_unknown(input string what);
    if (four_state && (narrow_rdata !== {64{1'bx}} || wide_rdata !== {128{1'bx}})) begin
      fail($sformatf("%s: read data %h %h is not unknown", what, narrow_rdata, wide_rdata));
    end
  endtask

  // Run one register file cycle, return after its edge
  task automatic queue_cycle(input logic r, input logic [5:0] ra, input logic w, input logic [5:0] wa,
                             input logic [63:0] wd);
    read = r;
    read_addr = ra;
    write = w;
    write_addr = wa;
    write_data = wd;
    @(negedge clk);
  endtask

  task automatic expect_queue(input logic [63:0] data, input string what);
    if (read_data !== data) begin
      fail($sformatf("64x64 %s: read %h, expected %h", what, read_data, data));
    end
  endtask

  task automatic expect_queue_unknown(input string what);
    if (four_state && read_data !== {64{1'bx}}) begin
      fail($sformatf("64x64 %s: read data %h is not unknown", what, read_data));
    end
  endtask

  task automatic sweep_sram;
    for (int row = 0; row < Rows; row++) begin
      sram_cycle(1'b1, 1'b1, 8'(row), 64'd0);
    end
  endtask

  initial begin
    probe = 1'bx;
    four_state = probe !== 1'b0 && probe !== 1'b1;
    $display("macro test: %0s simulator", four_state ? "four-state" : "two-state");
    ce = 1'b0;
    we = 1'b0;
    addr = '0;
    wdata = '0;
    read = 1'b0;
    read_addr = '0;
    write = 1'b0;
    write_addr = '0;
    write_data = '0;
    mask = '1;
    @(negedge clk);

    // Sweep and read back zeros
    $display("macro test: sweep SRAMs to zero");
    sweep_sram();
    for (int row = 0; row < Rows; row++) begin
      sram_cycle(1'b1, 1'b0, 8'(row), 64'hDEAD);
      expect_sram(64'd0, $sformatf("row %0d after sweep", row));
    end

    // Write a pattern and read it back
    $display("macro test: write, overwrite and read back");
    for (int row = 0; row < Rows; row++) begin
      sram_cycle(1'b1, 1'b1, 8'(row), pattern(1, row));
      expect_sram(64'd0, $sformatf("old word returned by the write of row %0d", row));
    end
    for (int row = Rows - 1; row >= 0; row--) begin
      sram_cycle(1'b1, 1'b0, 8'(row), 64'd0);
      expect_sram(pattern(1, row), $sformatf("row %0d", row));
    end

    // Overwrite with the complement, which shows any OR of old and new
    for (int row = 0; row < Rows; row++) begin
      sram_cycle(1'b1, 1'b1, 8'(row), ~pattern(1, row));
      expect_sram(pattern(1, row), $sformatf("old word returned by the overwrite of row %0d", row));
    end
    for (int row = 0; row < Rows; row++) begin
      sram_cycle(1'b1, 1'b0, 8'(row), 64'd0);
      expect_sram(~pattern(1, row), $sformatf("row %0d after overwrite", row));
    end

    // Idle cycles give unknown data and keep the array
    $display("macro test: idle cycles");
    sram_cycle(1'b1, 1'b0, 8'd17, 64'd0);
    expect_sram(~pattern(1, 17), "read before idle");
    sram_cycle(1'b0, 1'b0, 8'd17, 64'd0);
    expect_sram_unknown("idle cycle after a read");
    sram_cycle(1'b0, 1'b1, 8'd17, 64'd0);
    expect_sram_unknown("write enable without chip enable");
    sram_cycle(1'b1, 1'b0, 8'd17, 64'd0);
    expect_sram(~pattern(1, 17), "read after idle cycles");
    sram_cycle(1'b1, 1'b0, 8'd18, 64'd0);
    expect_sram(~pattern(1, 18), "back-to-back read");

    // Unknown controls
    if (four_state) begin
      $display("macro test: unknown controls");
      sram_cycle(1'bx, 1'b0, 8'd20, 64'd0);
      expect_sram_unknown("unknown chip enable");
      sram_cycle(1'b1, 1'b0, 8'd20, 64'd0);
      expect_sram(~pattern(1, 20), "array kept after an unknown chip enable without write");
      sram_cycle(1'b1, 1'b0, 8'bxxxx_0000, 64'd0);
      expect_sram_unknown("unknown address");
      sram_cycle(1'b1, 1'b0, 8'd21, 64'd0);
      expect_sram_unknown("array after an unknown address");
      sweep_sram();
      sram_cycle(1'b1, 1'b0, 8'd21, 64'd0);
      expect_sram(64'd0, "row 21 after a second sweep");
      sram_cycle(1'b1, 1'bx, 8'd22, 64'd0);
      sram_cycle(1'b1, 1'b0, 8'd23, 64'd0);
      expect_sram_unknown("array after an unknown write enable");
      sweep_sram();
      sram_cycle(1'bx, 1'b1, 8'd24, 64'd0);
      sram_cycle(1'b1, 1'b0, 8'd25, 64'd0);
      expect_sram_unknown("array after an unknown chip enable with write");
    end
    sram_cycle(1'b0, 1'b0, 8'd0, 64'd0);

    // Sweep the register file and read back zeros
    $display("macro test: register file sweep, write, overwrite");
    for (int row = 0; row < QueueRows; row++) begin
      queue_cycle(1'b0, 6'd0, 1'b1, 6'(row), 64'd0);
      expect_queue_unknown($sformatf("read port idle during the sweep of row %0d", row));
    end
    for (int row = 0; row < QueueRows; row++) begin
      queue_cycle(1'b1, 6'(row), 1'b0, 6'd0, 64'hBAD);
      expect_queue(64'd0, $sformatf("row %0d after sweep", row));
    end
    for (int row = 0; row < QueueRows; row++) begin
      queue_cycle(1'b0, 6'd0, 1'b1, 6'(row), pattern(2, row));
    end
    for (int row = 0; row < QueueRows; row++) begin
      queue_cycle(1'b1, 6'(row), 1'b1, 6'(QueueRows - 1 - row), ~pattern(2, QueueRows - 1 - row));
      if (row < QueueRows / 2) begin
        expect_queue(pattern(2, row), $sformatf("row %0d while another row is written", row));
      end else begin
        expect_queue(~pattern(2, row), $sformatf("row %0d after overwrite", row));
      end
    end

    // Read and write one row at one edge
    $display("macro test: register file read/write collision");
    queue_cycle(1'b1, 6'd9, 1'b1, 6'd9, 64'h0123_4567_89AB_CDEF);
    expect_queue(~pattern(2, 9), "collision returns the old word");
    queue_cycle(1'b1, 6'd9, 1'b0, 6'd0, 64'd0);
    expect_queue(64'h0123_4567_89AB_CDEF, "row written at the collision");
    queue_cycle(1'b0, 6'd9, 1'b0, 6'd0, 64'd0);
    expect_queue_unknown("idle read port");
    queue_cycle(1'b1, 6'd10, 1'b0, 6'd0, 64'd0);
    expect_queue(~pattern(2, 10), "read after idle");

    // Write only the masked bits
    $display("macro test: register file write mask");
    mask = 64'h0000_0000_FFFF_FFFF;
    queue_cycle(1'b0, 6'd0, 1'b1, 6'd30, 64'h1111_2222_3333_4444);
    mask = '1;
    queue_cycle(1'b1, 6'd30, 1'b0, 6'd0, 64'd0);
    expect_queue(64'h1111_2222_3333_4444, "full write through the wrapper");
    expected_masked = ~pattern(2, 30);
    expected_masked[31:0] = 32'h3333_4444;
    if (masked_rdata !== expected_masked) begin
      fail($sformatf("masked write: read %h", masked_rdata));
    end

    // Unknown write address
    if (four_state) begin
      $display("macro test: register file unknown write address");
      queue_cycle(1'b0, 6'd0, 1'b1, 6'bxx0000, 64'd0);
      queue_cycle(1'b1, 6'd40, 1'b0, 6'd0, 64'd0);
      expect_queue_unknown("array after an unknown write address");
      queue_cycle(1'b1, 6'bx00000, 1'b0, 6'd0, 64'd0);
      expect_queue_unknown("unknown read address");
    end

    if (errors == 0) begin
      $display("MACRO TEST PASS");
    end else begin
      $display("MACRO TEST FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Stop a hung run
  initial begin
    #1ms;
    $display("MACRO TEST FAIL (watchdog)");
    $finish;
  end

endmodule
