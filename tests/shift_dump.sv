`timescale 1ns/1ps

module shift_dump;

  string dump_file = "shift.vcd";
  int dump_cycles = 300;

  // The block's own nets only, over shift cycles of the second load, when no flop is unknown any more. The cell
  // models' internal nodes stay out of the dump.
  initial begin
    void'($value$plusargs("dump_file=%s", dump_file));
    void'($value$plusargs("dump_cycles=%d", dump_cycles));
    if (dump_cycles < 1 || dump_cycles >= scan_shift_tb.MAX_DEPTH) begin
      $fatal(1, "dump_cycles %0d is not within the second load of %0d cycles", dump_cycles,
        scan_shift_tb.MAX_DEPTH);
    end
    wait (scan_shift_tb.cycle == scan_shift_tb.MAX_DEPTH + 1);
    $dumpfile(dump_file);
    $dumpvars(1, scan_shift_tb.dut);
    wait (scan_shift_tb.cycle == scan_shift_tb.MAX_DEPTH + 1 + dump_cycles);
    $dumpoff;
    $dumpflush;
  end

endmodule
