// Activity dump around the testbench

`timescale 1ns/1ps
module power_dump;

  bpu_tb bench ();

  real   start_ns;
  real   end_ns;
  string dump_file;

  // Mark the time of one cycle, to place windows given in cycles
  initial begin
    wait (bench.cycle == 1000);
    $display("power_dump: cycle %0d at %0.3f ns", bench.cycle, $realtime);
  end

  // Dump the block's nets over one window of the run
  initial begin
    if ($value$plusargs("dump_file=%s", dump_file)) begin
      if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns)) begin
        $display("power_dump: dump_file needs dump_start_ns and dump_end_ns");
        $finish;
      end
      $display("power_dump: dumping %0.1f to %0.1f ns into %s", start_ns, end_ns, dump_file);
      #(start_ns);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(end_ns - start_ns);
      // The dump runs on after $dumpoff in Verilator, so scripts/idle_power.py stops counting at the window's end.
      $dumpoff;
      $dumpflush;
      $display("power_dump: window closed at %0.1f ns", $realtime);
    end
  end

endmodule
