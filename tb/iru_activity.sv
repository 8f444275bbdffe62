// activity of the whole workload run, for the flow's power estimate
module iru_activity;
  string file = "activity.saif";

  initial begin
    void'($value$plusargs("activity=%s", file));
    $dumpfile(file);
    $dumpvars(0, iru_tb.dut);
  end
endmodule

bind iru_tb iru_activity activity ();
