`timescale 1ns/1ps

module power_window;

  aclr_engine_tb bench ();

  string activity;
  int window_cycles;
  int window_delay;
  real window_start;

  // The window opens a fixed number of cycles after the first trigger, so
  // that every workload is measured over a sweep with its gate open. The run
  // stops at the window's end, because the activity file is written on exit.
  initial begin
    if (!$value$plusargs("activity=%s", activity)) activity = "activity.saif";
    if (!$value$plusargs("window_cycles=%d", window_cycles)) window_cycles = 4000;
    if (!$value$plusargs("window_delay=%d", window_delay)) window_delay = 32;
    @(posedge bench.trigger);
    repeat (window_delay) @(posedge bench.clk);
    window_start = $realtime;
    $dumpfile(activity);
    $dumpvars(0, bench.dut);
    repeat (window_cycles) @(posedge bench.clk);
    $display("WINDOW %0.3f %0.3f ns, %0d cycles", window_start, $realtime, window_cycles);
    $dumpflush;
    $finish;
  end

endmodule
