`timescale 1ns/1ps
module power_dump;

  gemv_tb bench ();

  real from_ns;
  real to_ns;
  string file;

  initial begin
    if ($value$plusargs("dump_file=%s", file)) begin
      if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns) || to_ns <= from_ns)
        $fatal(1, "power_dump: +dump_from_ns and +dump_to_ns must give a window");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(1, bench.dut);
      #(to_ns - from_ns);
      $dumpflush;
      $display("power_dump: window %0.3f to %0.3f ns written", from_ns, to_ns);
      $finish;
    end
  end

endmodule
