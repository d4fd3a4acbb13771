// Activity dump for power

`timescale 1ns / 1ps

module power_workloads_dump;

  string vcd_file;
  real from_ns;
  real to_ns;

  // Hold the test controls off, as in functional operation
  initial begin
    force frymburk_rtr_tb.scan_en = 1'b0;
    force frymburk_rtr_tb.scan_mode = 1'b0;
  end

  // Dump the window's nets of the top and of each partition, without the cells' own scopes, because the power
  // session gives a net's activity to every pin on it
  initial begin
    if ($value$plusargs("power_vcd=%s", vcd_file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns) || !$value$plusargs("power_to_ns=%f", to_ns)
          || to_ns <= from_ns) begin
        $fatal(1, "power dump: +power_from_ns and +power_to_ns must give a window");
      end
      #(from_ns);
      $dumpfile(vcd_file);
      $dumpvars(1, frymburk_rtr_tb.dut);
      $dumpvars(1, frymburk_rtr_tb.dut.u_pair0);
      $dumpvars(1, frymburk_rtr_tb.dut.u_pair1);
      $dumpvars(1, frymburk_rtr_tb.dut.u_pair2);
      $dumpvars(1, frymburk_rtr_tb.dut.u_pair3);
      $display("POWER DUMP from %0.3f ns", $realtime);
      #(to_ns - from_ns);
      $dumpoff;
      $dumpflush;
      $display("POWER DUMP to %0.3f ns", $realtime);
    end
  end

endmodule
