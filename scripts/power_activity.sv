// ------------------------------------------------------------------
// power_activity.sv  Register activity dump of a testbench run
// ------------------------------------------------------------------

`timescale 1ns/1ps

module power_activity;

  vigor_tb bench ();

  string dump_file;

  initial begin
    if (!$value$plusargs("dump=%s", dump_file))
      dump_file = "activity.vcd";
    $dumpfile(dump_file);
    $dumpvars(0, bench.dut);
  end

endmodule
