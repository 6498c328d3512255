// =============================================================================
// power_top.sv   Chip testbench with a switching activity dump
// =============================================================================

`timescale 1ns/1ps

module power_top;

  chip_tb bench ();

  // The dump starts at the time that +dump_from_ns gives, taken from the
  // FIGURE line of an earlier run with the same seed, and lasts to the end
  // of the run. Without +dump the run is the bench's own.
  initial begin
    string path;
    real   from_ns;
    if ($value$plusargs("dump=%s", path)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns))
        $fatal(1, "no +dump_from_ns");
      #(from_ns);
      $dumpfile(path);
      $dumpvars(0, bench.dut);
      $display("power_top: dump from %0.0f ns", $realtime);
    end
  end

endmodule
