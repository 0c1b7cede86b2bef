// Activity trace of one bench run
`timescale 1ns / 1ps

module power_trace;

  gabbro_mrp_tb bench ();

  real from_ns;
  real to_ns;
  real progress_ns = 50000.0;
  string file;

  // Print the simulated time at a fixed step
  // The output is flushed each time, so that a log read during the run, or
  // after the run is killed, shows how far it got.
  initial begin
    void'($value$plusargs("progress_ns=%f", progress_ns));
    forever begin
      #(progress_ns * 1ns);
      $display("PROGRESS %0.0f ns", $realtime / 1ns);
      $fflush;
    end
  end

  // Trace the design from one time to another, then stop the run
  // The SAIF file counts its duration from time zero, so the duration and T0
  // are set to the window afterwards.
  initial begin
    if ($value$plusargs("trace_from_ns=%f", from_ns) && $value$plusargs("trace_to_ns=%f", to_ns)
        && $value$plusargs("trace_file=%s", file)) begin
      #(from_ns * 1ns);
      $display("TRACE start %0.0f ns", $realtime / 1ns);
      $fflush;
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      #((to_ns - from_ns) * 1ns);
      $dumpflush;
      $display("TRACE stop %0.0f ns", $realtime / 1ns);
      $fflush;
      $finish;
    end
  end

endmodule
