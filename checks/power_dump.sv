`timescale 1ns/1ps
// Dump of the block's own nets over one stretch of a testbench run, as a second top beside mdc_tb
module mdc_power_dump;
  string dump_file;
  longint from_ps;
  longint to_ps;

  initial begin
    if (!$value$plusargs("dump_file=%s", dump_file)
        || !$value$plusargs("dump_from_ps=%d", from_ps)
        || !$value$plusargs("dump_to_ps=%d", to_ps)
        || to_ps <= from_ps)
      $fatal(1, "power dump: +dump_file, +dump_from_ps and +dump_to_ps are needed, in order");
    $dumpfile(dump_file);
    // Level 1 keeps the cells' insides out of the dump. The power analysis gives each
    // net's activity to the pins on it.
    $dumpvars(1, mdc_tb.dut);
    $dumpoff;
    #(from_ps * 1ps);
    $dumpon;
    #((to_ps - from_ps) * 1ps);
    $dumpoff;
    $dumpflush;
  end
endmodule
