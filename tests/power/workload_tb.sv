// Workload activity

`timescale 1ns/1ps

module workload_tb;

  valemount_des_tb bench ();

  // dump the whole run
  initial begin
    string file;
    if (!$value$plusargs("activity=%s", file)) begin
      file = "workload.saif";
    end
    $display("[%10.1f ns] activity: dumping to %s", $realtime, file);
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
