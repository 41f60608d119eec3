// Value dump of a bench run

module power_dump;

  demod_tb bench ();

  string file;

  // name the dump file from +vcd=FILE and dump the design alone
  initial begin
    if (!$value$plusargs("vcd=%s", file)) file = "workload.vcd";
    $dumpfile(file);
    $dumpvars(0, bench.dut);
  end

endmodule
