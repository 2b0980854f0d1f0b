`timescale 1ns / 1ps

module txiq_power_tb;

  txiq_tb u_bench ();

  real from_ns;
  real to_ns;
  string saif_file;

  // activity window
  // The run ends at the close of the window, because the SAIF writer keeps counting toggles after $dumpoff.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      if (!$value$plusargs("power_saif=%s", saif_file)) saif_file = "activity.saif";
      #(from_ns);
      $dumpfile(saif_file);
      $dumpvars(0, u_bench.dut);
      #(to_ns - from_ns);
      $display("POWER WINDOW %0.1f %0.1f", from_ns, to_ns);
      $finish;
    end
  end

endmodule
