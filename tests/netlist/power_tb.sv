`timescale 1ns/1ps

module power_tb;
  natore_tb bench ();

  real   from_ns = 0;
  real   to_ns = 0;
  string saif = "activity.saif";

  // the first receive frame places the window of the full packet bus
  initial begin
    @(posedge bench.pkt_rx_sop);
    $display("POWER first_sop_ns %0.0f", $realtime);
  end

  // The simulator's SAIF writer counts toggles from the dump's start but its times from zero, so the
  // window is printed and the script rescales the times to it.
  initial begin
    if ($value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns)) begin
      void'($value$plusargs("power_saif=%s", saif));
      #(from_ns);
      $dumpfile(saif);
      $dumpvars(0, bench.dut);
      #(to_ns - from_ns);
      $display("POWER window_ns %0.0f %0.0f", from_ns, to_ns);
      $finish;
    end
  end
endmodule
