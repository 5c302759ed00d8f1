// Entry into test mode with the fast clock stopped. The tester stops the fast clock, raises test_mode,
// shifts and lowers scan_en with the fast clock still stopped, as at the start of a test. No edge may
// leave the OCC but the clk_scan pulses of the shift.
module occ_park_tb;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk_fast = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic clk_out;
  bit   park_high;
  bit   running = 1'b1;

  occ dut (
    .clk_fast  (clk_fast),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .select    (1'b0),
    .clk_out   (clk_out)
  );

  // the fast clock runs until it is parked at the chosen level
  initial begin
    forever begin
      #6.1;
      if (running || park_high) clk_fast = 1'b1;
      #6.1;
      if (running || !park_high) clk_fast = 1'b0;
    end
  end

  int rises = 0;
  int scan_pulses = 0;
  bit counting = 1'b0;

  always @(posedge clk_out) if (counting) rises++;

  initial begin
    string park;
    if (!$value$plusargs("park=%s", park)) park = "low";
    park_high = park == "high";

    // functional mode, then the clock stops at the parked level
    #200.0;
    running = 1'b0;
    #50.0;
    if (clk_fast !== park_high) $display("BENCH FAIL: the fast clock is %b, not parked %s", clk_fast, park);

    // test mode, one shift of four clk_scan pulses, and the capture window with the fast clock stopped
    test_mode = 1'b1;
    #100.0;
    counting = 1'b1;
    scan_en = 1'b1;
    #20.0;
    repeat (4) begin
      #20.0 clk_scan = 1'b1;
      scan_pulses++;
      #20.0 clk_scan = 1'b0;
    end
    #20.0;
    scan_en = 1'b0;
    #200.0;
    counting = 1'b0;

    $display("occ park: fast clock parked %s, %0d rises at the OCC output for %0d clk_scan pulses", park, rises,
             scan_pulses);
    if (rises != scan_pulses) $display("BENCH FAIL: %0d edges besides the clk_scan pulses", rises - scan_pulses);
    else $display("BENCH PASS");
    $finish;
  end
endmodule
