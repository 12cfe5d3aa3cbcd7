// Workload activity dump

module workload_dump;

  // Dump the design's own signals from time zero, so that power analysis sees the whole run
  initial begin
    string path;
    if (!$value$plusargs("vcd=%s", path))
      path = "workload.vcd";
    $display("workload_dump: writing %s", path);
    $dumpfile(path);
    $dumpvars(0, iqc_tb.dut);
  end

endmodule

bind iqc_tb workload_dump dump ();
