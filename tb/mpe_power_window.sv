// ============================================================================
// mpe_power_window.sv : switching activity over the bench's power window
// ============================================================================

`timescale 1ns/1ps

module mpe_power_window;

  string   activity_file;
  realtime start_ns;
  realtime end_ns;

  // The window flag lives in the bench's class object, which offers no event
  // to wait on, so it is polled every nanosecond.
  initial begin
    if ($value$plusargs("power_saif=%s", activity_file)) begin
      #1;
      while (mpe_tb.bench == null || !mpe_tb.bench.background) #1;
      start_ns = $realtime;
      $dumpfile(activity_file);
      $dumpvars(0, mpe_tb.dut);
      $display("POWER window_start_ps %0d", longint'(start_ns * 1000.0));

      while (mpe_tb.bench.background) #1;
      end_ns = $realtime;

      // $dumpoff has no effect in this simulator, so the dump is closed
      // through the model's own call, which also writes the SAIF totals now.
      $c("vlSymsp->_traceDumpClose();");
      $display("POWER window_end_ps %0d", longint'(end_ns * 1000.0));
    end
  end

endmodule

bind mpe_tb mpe_power_window u_power_window ();
