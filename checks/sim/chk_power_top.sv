// Astilbe-SSU checks: wrapper of the bench for the gate-level power run (requirements 8, 9).
// The bench (tb/ssu_tb.sv) runs unchanged, with its own plusargs (+test=workload); it writes no
// file. This wrapper asks the simulator's own tracing for one window of activity:
//   +chk_from_ns=T0 +chk_to_ns=T1 +chk_vcd=FILE  dump the design under test from T0 to T1 ns,
//                                                then stop the run (the window's activity is all
//                                                that is wanted; the full run is a separate run)
// Without them the bench runs to its end and prints BENCH PASS or FAIL.
module chk_power_top;
  timeunit 1ns;
  timeprecision 1ps;

  ssu_tb tb ();

  // Marks the window's end in the dump, so that the dump's last time is T1.
  logic chk_window_end = 1'b0;

  initial begin
    real   from_ns;
    real   to_ns;
    string vcd;
    if ($value$plusargs("chk_from_ns=%f", from_ns)) begin
      if (!$value$plusargs("chk_to_ns=%f", to_ns) || !$value$plusargs("chk_vcd=%s", vcd) || to_ns <= from_ns) begin
        $display("CHK ERROR: +chk_from_ns needs +chk_to_ns (later) and +chk_vcd");
        $finish;
      end
      #(from_ns);
      $dumpfile(vcd);
      $dumpvars(0, chk_power_top);
      $display("CHK dump from %0t", $realtime);
      #(to_ns - from_ns);
      chk_window_end = 1'b1;
      #0.001;
      $dumpflush;
      $display("CHK dump to %0t", $realtime);
      $finish;
    end
  end
endmodule
