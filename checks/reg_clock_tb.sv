module reg_clock_tb;

  logic clk_func = 1'b0;
  logic clk_scan = 1'b0;
  logic test_mode = 1'b0;
  logic clk_out;
  int   checked = 0;
  int   wrong = 0;

  test_clock_mux dut (
    .clk_func  (clk_func),
    .clk_scan  (clk_scan),
    .test_mode (test_mode),
    .clk_out   (clk_out)
  );

  always #25.0 clk_func = ~clk_func;
  always #20.0 clk_scan = ~clk_scan;

  // the output follows clk_reg in functional mode and clk_scan in test mode
  always #1.0 begin
    checked++;
    if (clk_out !== (test_mode ? clk_scan : clk_func)) begin
      wrong++;
    end
  end

  initial begin
    #500.0;
    test_mode = 1'b1;
    #500.0;
    test_mode = 1'b0;
    #500.0;
    $display("reg clock: %0d samples, %0d off the selected clock", checked, wrong);
    if (wrong == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
