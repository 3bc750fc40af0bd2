// Switching activity dump

`timescale 1ns/1ps

module activity_dump;

  string file;
  real until_ns;

  // Record from time zero and end the run at the given time
  // A SAIF only gives totals when the run ends, so a window is taken as the difference of two such runs.
  initial begin
    if ($value$plusargs("activity_file=%s", file) && $value$plusargs("activity_until_ns=%f", until_ns)) begin
      $dumpfile(file);
      $dumpvars(0, ramie_tb.dut);
      #(until_ns);
      $display("activity-dump: %s written up to %0.3f ns", file, $realtime);
      $finish;
    end
  end

endmodule
