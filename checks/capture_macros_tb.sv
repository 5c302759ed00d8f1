module capture_macros_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 8;
  localparam int PORTS = 18;
  localparam int MAX_PATTERNS = 4;
  localparam real SCAN_PERIOD = 40.0;
  // the tester changes scan_in 1 to 10 ns after the clk_scan edge
  localparam real SCAN_IN_DELAY = 5.0;
  localparam real CAPTURE_WAIT = 200.0;
  localparam real SCAN_EN_DELAY = 10.0;

  // clocks, each fast one stopping low when told to
  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  bit   fast_running = 1'b1;

  initial begin
    #1.0;
    forever begin
      #6.1035;
      if (fast_running || clk_core) clk_core = ~clk_core;
    end
  end

  initial begin
    #3.7;
    forever begin
      #6.4;
      if (fast_running || clk_eth) clk_eth = ~clk_eth;
    end
  end

  always #25.0 clk_reg = ~clk_reg;

  // ports
  logic              rst_core_n = 1'b1;
  logic              rst_eth_n = 1'b1;
  logic              rst_reg_n = 1'b1;
  logic              test_mode = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_occ_sel = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [127:0]      tx_tdata;
  logic [15:0]       tx_tkeep;
  logic              tx_tlast;
  logic              tx_tvalid;
  logic [4:0]        tx_tuser;
  logic              reg_ack;
  logic [31:0]       reg_rdata;

  chinaberry_fhi dut (
    .clk_core     (clk_core),
    .clk_eth      (clk_eth),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_eth_n    (rst_eth_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .test_occ_sel (test_occ_sel),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .rx_tdata     (128'd0),
    .rx_tkeep     (16'd0),
    .rx_tlast     (1'b0),
    .rx_tvalid    (1'b0),
    .tx_tdata     (tx_tdata),
    .tx_tkeep     (tx_tkeep),
    .tx_tlast     (tx_tlast),
    .tx_tvalid    (tx_tvalid),
    .tx_tuser     (tx_tuser),
    .tx_tready    (1'b1),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .sym_time     (10'd0)
  );

  // macro pins, port 2m is clk0 and 2m+1 is clk1 of wrapper m
  wire [PORTS-1:0] port_clock;
  wire [PORTS-1:0] port_select_n;
  wire [PORTS-1:0] port_last;
  wire             occ_out = dut.\u_occ_core.u_clock_select.u_gate .X;
  wire             reg_mux_out = dut.\u_reg_clock_mux.u_mux.u_mux .X;

  string wrappers [PORTS/2] = '{
    "u_buffer.u_bank0_slice0", "u_buffer.u_bank0_slice1", "u_buffer.u_bank0_slice2", "u_buffer.u_bank0_slice3",
    "u_buffer.u_bank1_slice0", "u_buffer.u_bank1_slice1", "u_buffer.u_bank1_slice2", "u_buffer.u_bank1_slice3",
    "u_descriptors.u_ram"};

  assign port_clock[0] = dut.\u_buffer.u_bank0_slice0.u_macro .clk0;
  assign port_clock[1] = dut.\u_buffer.u_bank0_slice0.u_macro .clk1;
  assign port_clock[2] = dut.\u_buffer.u_bank0_slice1.u_macro .clk0;
  assign port_clock[3] = dut.\u_buffer.u_bank0_slice1.u_macro .clk1;
  assign port_clock[4] = dut.\u_buffer.u_bank0_slice2.u_macro .clk0;
  assign port_clock[5] = dut.\u_buffer.u_bank0_slice2.u_macro .clk1;
  assign port_clock[6] = dut.\u_buffer.u_bank0_slice3.u_macro .clk0;
  assign port_clock[7] = dut.\u_buffer.u_bank0_slice3.u_macro .clk1;
  assign port_clock[8] = dut.\u_buffer.u_bank1_slice0.u_macro .clk0;
  assign port_clock[9] = dut.\u_buffer.u_bank1_slice0.u_macro .clk1;
  assign port_clock[10] = dut.\u_buffer.u_bank1_slice1.u_macro .clk0;
  assign port_clock[11] = dut.\u_buffer.u_bank1_slice1.u_macro .clk1;
  assign port_clock[12] = dut.\u_buffer.u_bank1_slice2.u_macro .clk0;
  assign port_clock[13] = dut.\u_buffer.u_bank1_slice2.u_macro .clk1;
  assign port_clock[14] = dut.\u_buffer.u_bank1_slice3.u_macro .clk0;
  assign port_clock[15] = dut.\u_buffer.u_bank1_slice3.u_macro .clk1;
  assign port_clock[16] = dut.\u_descriptors.u_ram.u_macro .clk0;
  assign port_clock[17] = dut.\u_descriptors.u_ram.u_macro .clk1;

  assign port_select_n[0] = dut.\u_buffer.u_bank0_slice0.u_macro .csb0;
  assign port_select_n[1] = dut.\u_buffer.u_bank0_slice0.u_macro .csb1;
  assign port_select_n[2] = dut.\u_buffer.u_bank0_slice1.u_macro .csb0;
  assign port_select_n[3] = dut.\u_buffer.u_bank0_slice1.u_macro .csb1;
  assign port_select_n[4] = dut.\u_buffer.u_bank0_slice2.u_macro .csb0;
  assign port_select_n[5] = dut.\u_buffer.u_bank0_slice2.u_macro .csb1;
  assign port_select_n[6] = dut.\u_buffer.u_bank0_slice3.u_macro .csb0;
  assign port_select_n[7] = dut.\u_buffer.u_bank0_slice3.u_macro .csb1;
  assign port_select_n[8] = dut.\u_buffer.u_bank1_slice0.u_macro .csb0;
  assign port_select_n[9] = dut.\u_buffer.u_bank1_slice0.u_macro .csb1;
  assign port_select_n[10] = dut.\u_buffer.u_bank1_slice1.u_macro .csb0;
  assign port_select_n[11] = dut.\u_buffer.u_bank1_slice1.u_macro .csb1;
  assign port_select_n[12] = dut.\u_buffer.u_bank1_slice2.u_macro .csb0;
  assign port_select_n[13] = dut.\u_buffer.u_bank1_slice2.u_macro .csb1;
  assign port_select_n[14] = dut.\u_buffer.u_bank1_slice3.u_macro .csb0;
  assign port_select_n[15] = dut.\u_buffer.u_bank1_slice3.u_macro .csb1;
  assign port_select_n[16] = dut.\u_descriptors.u_ram.u_macro .csb0;
  assign port_select_n[17] = dut.\u_descriptors.u_ram.u_macro .csb1;

  assign port_last[0] = dut.\u_buffer.u_bank0_slice0.write_last ;
  assign port_last[1] = dut.\u_buffer.u_bank0_slice0.read_last ;
  assign port_last[2] = dut.\u_buffer.u_bank0_slice1.write_last ;
  assign port_last[3] = dut.\u_buffer.u_bank0_slice1.read_last ;
  assign port_last[4] = dut.\u_buffer.u_bank0_slice2.write_last ;
  assign port_last[5] = dut.\u_buffer.u_bank0_slice2.read_last ;
  assign port_last[6] = dut.\u_buffer.u_bank0_slice3.write_last ;
  assign port_last[7] = dut.\u_buffer.u_bank0_slice3.read_last ;
  assign port_last[8] = dut.\u_buffer.u_bank1_slice0.write_last ;
  assign port_last[9] = dut.\u_buffer.u_bank1_slice0.read_last ;
  assign port_last[10] = dut.\u_buffer.u_bank1_slice1.write_last ;
  assign port_last[11] = dut.\u_buffer.u_bank1_slice1.read_last ;
  assign port_last[12] = dut.\u_buffer.u_bank1_slice2.write_last ;
  assign port_last[13] = dut.\u_buffer.u_bank1_slice2.read_last ;
  assign port_last[14] = dut.\u_buffer.u_bank1_slice3.write_last ;
  assign port_last[15] = dut.\u_buffer.u_bank1_slice3.read_last ;
  assign port_last[16] = dut.\u_descriptors.u_ram.write_last ;
  assign port_last[17] = dut.\u_descriptors.u_ram.read_last ;

  function automatic string port_name(int port);
    return $sformatf("%s clk%0d", wrappers[port / 2], port % 2);
  endfunction

  function automatic string port_list(logic [PORTS-1:0] mask);
    string text = "";
    for (int port = 0; port < PORTS; port++) begin
      if (!mask[port]) continue;
      if (text.len() > 0) text = {text, ", "};
      text = {text, port_name(port)};
    end
    return text.len() > 0 ? text : "none";
  endfunction

  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 40) $display("BENCH FAIL [%0t] %s", $realtime, message);
  endfunction

  // rising edges at each macro clock pin and at the core OCC output while a window is open
  bit   recording = 1'b0;
  real  edge_time [PORTS][$];
  logic edge_select_n [PORTS][$];
  int   unknown_clocks [PORTS];
  real  occ_rises [$];
  logic occ_previous = 1'b0;
  real  reg_mux_rises [$];
  logic reg_mux_previous = 1'b0;

  for (genvar port = 0; port < PORTS; port++) begin : g_port
    logic previous = 1'b0;

    always @(port_clock[port]) begin
      if (recording) begin
        if ($isunknown(port_clock[port])) begin
          unknown_clocks[port]++;
        end else if (port_clock[port] && previous === 1'b0) begin
          edge_time[port].push_back($realtime);
          edge_select_n[port].push_back(port_select_n[port]);
        end
      end
      previous = port_clock[port];
    end
  end

  always @(occ_out) begin
    if (recording && occ_out === 1'b1 && occ_previous === 1'b0) occ_rises.push_back($realtime);
    occ_previous = occ_out;
  end

  always @(reg_mux_out) begin
    if (recording && reg_mux_out === 1'b1 && reg_mux_previous === 1'b0) reg_mux_rises.push_back($realtime);
    reg_mux_previous = reg_mux_out;
  end

  function automatic void open_window();
    for (int port = 0; port < PORTS; port++) begin
      edge_time[port].delete();
      edge_select_n[port].delete();
      unknown_clocks[port] = 0;
    end
    occ_rises.delete();
    reg_mux_rises.delete();
    recording = 1'b1;
  endfunction

  // pattern loads, one line of chain bits a shift, and what each pattern must open
  int               shifts;
  int               patterns;
  logic [CHAINS-1:0] stream [];
  string            pattern_names [MAX_PATTERNS];
  logic [PORTS-1:0] expected_last [MAX_PATTERNS];
  logic [PORTS-1:0] expected_shift_open [MAX_PATTERNS];
  logic [PORTS-1:0] expected_second_open [MAX_PATTERNS];

  real scan_en_fall;
  real scan_capture;
  real scan_en_rise;
  int  judged = 0;

  task automatic shift_cycle(logic [CHAINS-1:0] next_bits);
    clk_scan = 1'b1;
    #(SCAN_IN_DELAY);
    scan_in = next_bits;
    #(SCAN_PERIOD / 2 - SCAN_IN_DELAY);
    clk_scan = 1'b0;
    #(SCAN_PERIOD / 2);
  endtask

  // The window holds the last shift edge, the two capture pulses, the clk_scan capture edge and the first
  // unload shift edge. A macro edge belongs to the latest of these before it, since the tree delay is far
  // below a period. The clk_scan capture edge is taken at the port, because the core OCC must not pass it.
  function automatic void judge(int pattern);
    string            name = pattern_names[pattern];
    real              slots [5];
    int               slot_count [PORTS][5];
    logic             slot_select_n [PORTS][5];
    logic [PORTS-1:0] shift_open = '0;
    logic [PORTS-1:0] second_open = '0;
    logic [PORTS-1:0] unload_closed = '0;
    logic [PORTS-1:0] clocked [5];
    string            slot_names [5] = '{"the last shift edge", "capture pulse 1", "capture pulse 2",
                                         "the clk_scan capture edge", "the first unload shift edge"};
    int               rule_slots [3] = '{1, 2, 4};
    int               shift_rises = 0;
    int               capture_rises = 0;
    int               scan_capture_rises = 0;
    int               unload_rises = 0;
    int               reg_mux_count = 0;
    real              reg_mux_delay = 0.0;
    real              least_delay = 1.0e9;
    real              most_delay = 0.0;

    // core OCC output and clk_reg mux output
    slots[3] = scan_capture;
    foreach (occ_rises[index]) begin
      if (occ_rises[index] < scan_en_fall) begin
        shift_rises++;
        slots[0] = occ_rises[index];
      end else if (occ_rises[index] < scan_capture) begin
        capture_rises++;
        if (capture_rises <= 2) slots[capture_rises] = occ_rises[index];
      end else if (occ_rises[index] < scan_en_rise) begin
        scan_capture_rises++;
      end else begin
        unload_rises++;
        if (unload_rises == 1) slots[4] = occ_rises[index];
      end
    end
    if (shift_rises != 1 || capture_rises != 2 || unload_rises != 1) begin
      fail($sformatf("%s: the core OCC gave %0d shift, %0d capture and %0d unload rises, expected 1, 2 and 1", name,
                     shift_rises, capture_rises, unload_rises));
      return;
    end
    if (scan_capture_rises != 0)
      fail($sformatf("%s: the core OCC passed the clk_scan capture edge with scan_en at 0", name));

    foreach (reg_mux_rises[index]) begin
      if (reg_mux_rises[index] >= scan_capture && reg_mux_rises[index] < scan_en_rise) begin
        reg_mux_count++;
        reg_mux_delay = reg_mux_rises[index] - scan_capture;
      end
    end
    if (reg_mux_count != 1)
      fail($sformatf("%s: the clk_reg mux gave %0d rises at the clk_scan capture edge, expected 1", name,
                     reg_mux_count));

    // macro edges sorted into the slots
    for (int port = 0; port < PORTS; port++) begin
      if (unknown_clocks[port] != 0) fail($sformatf("%s: %s clock unknown", name, port_name(port)));
      for (int slot = 0; slot < 5; slot++) begin
        slot_count[port][slot] = 0;
        slot_select_n[port][slot] = 1'bx;
      end
      foreach (edge_time[port][index]) begin
        int slot = -1;
        for (int candidate = 0; candidate < 5; candidate++) begin
          if (edge_time[port][index] >= slots[candidate]) slot = candidate;
        end
        if (slot < 0) begin
          fail($sformatf("%s: %s rose at %0.3f ns, before the last shift edge left the OCC", name, port_name(port),
                         edge_time[port][index]));
          continue;
        end
        slot_count[port][slot]++;
        slot_select_n[port][slot] = edge_select_n[port][index];
        if (slot == 1) begin
          real delay = edge_time[port][index] - slots[1];
          if (delay < least_delay) least_delay = delay;
          if (delay > most_delay) most_delay = delay;
        end
      end
      for (int slot = 0; slot < 5; slot++) begin
        clocked[slot][port] = slot_count[port][slot] != 0;
        if (slot_count[port][slot] > 1)
          fail($sformatf("%s: %s rose %0d times at %s", name, port_name(port), slot_count[port][slot],
                         slot_names[slot]));
      end
      if (!clocked[0][port]) fail($sformatf("%s: %s was not clocked by the last shift edge", name, port_name(port)));
      if (clocked[3][port])
        fail($sformatf("%s: %s rose at the clk_scan capture edge with scan_en at 0", name, port_name(port)));
      if (!clocked[4][port])
        fail($sformatf("%s: %s was not clocked by the first unload shift edge", name, port_name(port)));
      shift_open[port] = clocked[0][port] && slot_select_n[port][0] === 1'b0;
      second_open[port] = clocked[2][port] && slot_select_n[port][2] === 1'b0;
    end

    // The rule at each pulse: an open access gets an edge, and the other port stays still while it is open.
    // The clk_scan capture edge is no pulse of the macros, so it is judged above and not here.
    foreach (rule_slots[rule]) begin
      int slot = rule_slots[rule];
      for (int port = 0; port < PORTS; port++) begin
        logic select_n = 1'bx;
        int   opened_at = -1;
        for (int earlier = 0; earlier < slot; earlier++) begin
          if (clocked[earlier][port]) begin
            select_n = slot_select_n[port][earlier];
            opened_at = earlier;
          end
        end
        if (opened_at < 0) continue;
        if (select_n === 1'bx || select_n === 1'bz) begin
          fail($sformatf("%s: %s sampled an unknown chip select at %s", name, port_name(port), slot_names[opened_at]));
          continue;
        end
        if (select_n) continue;
        if (clocked[slot][port]) begin
          if (slot == 4) unload_closed[port] = 1'b1;
          continue;
        end
        fail($sformatf("%s: %s: the access opened by %s is left open at %s", name, port_name(port),
                       slot_names[opened_at], slot_names[slot]));
        if (clocked[slot][port ^ 1])
          fail($sformatf("%s: %s clocked at %s while the access of clk%0d is open", name, port_name(port ^ 1),
                         slot_names[slot], port % 2));
      end
    end

    // the pattern must do what it was written for
    if (shift_open != expected_shift_open[pattern])
      fail($sformatf("%s: the last shift edge opened %s, the pattern is meant to open %s", name, port_list(shift_open),
                     port_list(expected_shift_open[pattern])));
    if (second_open != expected_second_open[pattern])
      fail($sformatf("%s: capture pulse 2 opened %s, the pattern is meant to open %s", name, port_list(second_open),
                     port_list(expected_second_open[pattern])));

    $display("capture macros: %s: the last shift edge opened %s", name, port_list(shift_open));
    $display("capture macros: %s: capture pulse 1 clocked %0d ports, capture pulse 2 clocked %s", name,
             $countones(clocked[1]), port_list(clocked[2]));
    $display("capture macros: %s: capture pulse 2 opened %s", name, port_list(second_open));
    $display("capture macros: %s: the clk_scan capture edge clocked %s", name, port_list(clocked[3]));
    $display("capture macros: %s: the first unload shift edge closed %s", name, port_list(unload_closed));
    $display("capture macros: %s: capture pulses %0.3f and %0.3f ns after the scan_en fall", name,
             slots[1] - scan_en_fall, slots[2] - scan_en_fall);
    $display("capture macros: %s: clk_scan capture edge %0.3f ns after the scan_en fall, %0.3f ns to the clk_reg mux",
             name, scan_capture - scan_en_fall, reg_mux_delay);
    $display("capture macros: %s: capture pulse 1 at the macro pins %0.3f to %0.3f ns behind the OCC output", name,
             least_delay, most_delay);
    judged++;
  endfunction

  // one load: the first shift edge unloads the capture before it, and the window takes in the last
  task automatic load(int pattern);
    int first = pattern * shifts;

    scan_in = stream[first];
    for (int cycle = 0; cycle < shifts; cycle++) begin
      if (cycle == 1 && pattern > 0) begin
        recording = 1'b0;
        judge(pattern - 1);
      end
      if (cycle == shifts - 1) open_window();
      shift_cycle(cycle + 1 < shifts ? stream[first + cycle + 1] : '0);
    end
    if (port_last !== expected_last[pattern])
      fail($sformatf("%s: last-cycle registers loaded %05h, the pattern gives %05h", pattern_names[pattern], port_last,
                     expected_last[pattern]));
  endtask

  // capture as the test protocol runs it
  task automatic capture();
    scan_en = 1'b0;
    scan_en_fall = $realtime;
    #(CAPTURE_WAIT);

    // clk_reg capture on clk_scan with scan_en still 0
    clk_scan = 1'b1;
    scan_capture = $realtime;
    #(SCAN_PERIOD / 2);
    clk_scan = 1'b0;

    // unload, scan_en rising inside the low phase
    #(SCAN_EN_DELAY);
    scan_en = 1'b1;
    scan_en_rise = $realtime;
    #(SCAN_PERIOD / 2 - SCAN_EN_DELAY);
  endtask

  initial begin
    string bits_file;
    bit    given = 1'b1;

    given &= $value$plusargs("bits=%s", bits_file);
    given &= $value$plusargs("shifts=%d", shifts);
    given &= $value$plusargs("patterns=%d", patterns);
    if (!given || patterns < 1 || patterns > MAX_PATTERNS) $fatal(1, "capture macros: no pattern plusargs");
    for (int pattern = 0; pattern < patterns; pattern++) begin
      given &= $value$plusargs($sformatf("pattern%0d=%%s", pattern), pattern_names[pattern]);
      given &= $value$plusargs($sformatf("last%0d=%%h", pattern), expected_last[pattern]);
      given &= $value$plusargs($sformatf("shift_open%0d=%%h", pattern), expected_shift_open[pattern]);
      given &= $value$plusargs($sformatf("second_open%0d=%%h", pattern), expected_second_open[pattern]);
    end
    if (!given) $fatal(1, "capture macros: a pattern lacks its expectations");
    stream = new[shifts * patterns];
    $readmemb(bits_file, stream);
    foreach (stream[cycle]) begin
      if ($isunknown(stream[cycle]))
        $fatal(1, "capture macros: %s holds fewer than %0d lines", bits_file, shifts * patterns);
    end

    // reset in functional mode with every clock running
    #0.5;
    rst_reg_n = 1'b0;
    rst_core_n = 1'b0;
    rst_eth_n = 1'b0;
    #400.0;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_eth_n = 1'b1;
    #200.0;

    // test mode with the fast clocks stopped low, then started a period before the first shift
    fast_running = 1'b0;
    #50.0;
    test_mode = 1'b1;
    #50.0;
    fast_running = 1'b1;
    #100.0;
    scan_en = 1'b1;
    #100.0;
    $display("capture macros: shift and capture from %0d ps", $rtoi($realtime * 1000.0));

    for (int pattern = 0; pattern < patterns; pattern++) begin
      load(pattern);
      capture();
    end
    scan_in = '0;
    shift_cycle('0);
    recording = 1'b0;
    judge(patterns - 1);
    repeat (3) shift_cycle('0);

    if (judged != patterns) fail($sformatf("%0d of %0d patterns judged", judged, patterns));
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed", failures);
      $fatal(1, "capture macros: %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(2.0ms);
    $display("BENCH FAIL: watchdog");
    $fatal(1, "capture macros: watchdog");
  end

endmodule
