`timescale 1ns / 1ps

// a second top beside the bench: traces the design from the start of the bench's power
// window and ends the run at its end, because the simulator's SAIF writer ignores $dumpoff
module power_window;
  real from_ns;
  real to_ns;
  string file;

  initial begin
    if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns) ||
        !$value$plusargs("power_saif=%s", file)) begin
      $display("POWER WINDOW FAIL: +power_from_ns, +power_to_ns and +power_saif are needed");
      $fatal(1);
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(0, harlane_ec_tb.dut);
    #(to_ns - from_ns);
    $display("POWER WINDOW %0.0f %0.0f", from_ns, to_ns);
    $finish;
  end

endmodule
