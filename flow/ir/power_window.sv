`timescale 1ns/1ps

module power_window;
  medora_trf_tb bench ();

  string file = "workload.vcd";
  int window_cycles = 3000;
  realtime start;

  // The dump covers the first cycles of the workload's measurement window, and the run ends
  // there, before the bench drains and checks its tracks.
  initial begin
    void'($value$plusargs("vcd=%s", file));
    void'($value$plusargs("window_cycles=%d", window_cycles));
    wait (bench.measuring);
    start = $realtime;
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    fork
      repeat (window_cycles) @(posedge bench.clk);
      wait (!bench.measuring);
    join_any
    $display("power window %0.1f ns to %0.1f ns", start, $realtime);
    $dumpflush;
    $finish;
  end
endmodule
