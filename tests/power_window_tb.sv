// Activity of one window of a testbench run on the routed netlists, for power
`timescale 1ns/1ps
module power_window_tb;

  real   from_ns;
  real   to_ns;
  string file;

  dir_tb bench ();

  initial begin
    if (!$value$plusargs("from_ns=%f", from_ns) || !$value$plusargs("to_ns=%f", to_ns)
        || !$value$plusargs("vcd=%s", file))
      $fatal(1, "power window needs +from_ns, +to_ns and +vcd");
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
    #(to_ns - from_ns);
    $dumpflush;
    $display("POWER WINDOW %0.1f to %0.1f ns", from_ns, to_ns);
    $finish;
  end

endmodule
