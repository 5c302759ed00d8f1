// The clock select cells, by hierarchical reference. A netlist run names the flat instances instead.
`ifndef OCC_CORE_SELECT
`define OCC_CORE_SELECT occ_sweep_tb.dut.u_occ_core.u_clock_select.u_gate
`endif
`ifndef OCC_ETH_SELECT
`define OCC_ETH_SELECT occ_sweep_tb.dut.u_occ_eth.u_clock_select.u_gate
`endif

module occ_enable_watch;
  timeunit 1ns;
  timeprecision 1ps;

  // Test mode may be entered at any phase of the fast clocks, so the enables are judged from 100 ns
  // after test_mode rises, as the sweep's pulses are.
  bit judged = 1'b0;
  int changes [4];
  int faults = 0;
  string names [4] = '{"core B2", "core A2", "eth B2", "eth A2"};

  always @(posedge occ_sweep_tb.test_mode) begin
    #100.0;
    judged = 1'b1;
  end

  // an enable may change only while the clock beside it is low
  function automatic void enable_changed(int index, logic enable, logic clock);
    if (!judged || $isunknown(enable)) return;
    changes[index]++;
    if (clock !== 1'b0) begin
      faults++;
      if (faults <= 20)
        $display("BENCH FAIL [%0t] occ enable: %s changed to %b while its clock was %b", $realtime, names[index],
                 enable, clock);
    end
  endfunction

  always @(`OCC_CORE_SELECT.B2) enable_changed(0, `OCC_CORE_SELECT.B2, `OCC_CORE_SELECT.B1);
  always @(`OCC_CORE_SELECT.A2) enable_changed(1, `OCC_CORE_SELECT.A2, `OCC_CORE_SELECT.A1);
  always @(`OCC_ETH_SELECT.B2) enable_changed(2, `OCC_ETH_SELECT.B2, `OCC_ETH_SELECT.B1);
  always @(`OCC_ETH_SELECT.A2) enable_changed(3, `OCC_ETH_SELECT.A2, `OCC_ETH_SELECT.A1);

  final begin
    for (int index = 0; index < 4; index++)
      $display("occ enable: %s changed %0d times in test mode", names[index], changes[index]);
    $display("occ enable: %0d changes while the clock was high", faults);
  end
endmodule

bind occ_sweep_tb occ_enable_watch u_enable_watch ();
