// Peak window dump
`timescale 1ns/1ps

module peak_dump;

  real start_ns;
  real end_ns;
  string file_name;

  // Dump the block between the two times given
  initial begin
    if (!$value$plusargs("dump_start_ns=%f", start_ns) || !$value$plusargs("dump_end_ns=%f", end_ns) ||
        !$value$plusargs("dump_file=%s", file_name)) begin
      $display("peak_dump: no window given");
    end else begin
      #(start_ns);
      $dumpfile(file_name);
      $dumpvars(0, mbt_tb.dut);
      #(end_ns - start_ns);
      $dumpoff;
      $dumpflush;
      $display("peak_dump: %s holds %0.1f ns to %0.1f ns", file_name, start_ns, end_ns);
    end
  end

endmodule

bind mbt_tb peak_dump peak();
