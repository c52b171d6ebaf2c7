// Workload run of the top testbench for power, ended at +stop_ns
module power_harness_top;
  timeunit 1ns;
  timeprecision 1ps;

  sardoal_ldpc_tb bench ();

  longint stop_ns;

  initial begin
    if ($value$plusargs("stop_ns=%d", stop_ns)) begin
      #(stop_ns * 1ns);
      $display("HARNESS STOP at %0d ns", stop_ns);
      $finish;
    end
  end
endmodule
