// ----------------------------------------------------------------------------
// power_tb.sv  Activity dump of the workload run
// ----------------------------------------------------------------------------

`timescale 1ns / 1ps

module power_tb;

  // The testbench writes no files, so the dump is made from here
  yaffle_roc_tb bench ();

  string   dump_file;
  realtime dump_from;
  realtime dump_to;

  initial begin
    if ($value$plusargs("dump=%s", dump_file)) begin
      if (!$value$plusargs("dump_from_ns=%f", dump_from) || !$value$plusargs("dump_to_ns=%f", dump_to))
        $fatal(1, "+dump needs +dump_from_ns and +dump_to_ns");
      #(dump_from);
      $dumpfile(dump_file);
      $dumpvars(0, bench.dut);
      #(dump_to - dump_from);
      $dumpflush;
      $display("POWER dump %s from %0.1f ns to %0.1f ns", dump_file, dump_from, dump_to);
      $finish;
    end
  end

endmodule
