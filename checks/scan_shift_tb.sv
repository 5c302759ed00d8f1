`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int SCAN_PERIOD = 40;

  // upper bound on a chain's length, which sets the length of each flush
  int max_length = 2048;
  int random_bits = 1024;
  int expected_length [CHAINS];
  int measured_length [CHAINS];
  int faults = 0;
  int chain_faults [CHAINS];

  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  wire         reg_ack;
  wire [31:0]  reg_rdata;
  wire [127:0] tx_tdata;
  wire [15:0]  tx_tkeep;
  wire         tx_tlast;
  wire         tx_tvalid;
  wire [4:0]   tx_tuser;

  chinaberry_fhi dut (
    .clk_core     (clk_core),
    .clk_eth      (clk_eth),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (1'b1),
    .rst_eth_n    (1'b1),
    .rst_reg_n    (1'b1),
    .test_mode    (1'b1),
    .scan_en      (1'b1),
    .test_occ_sel (1'b0),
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
    .tx_tready    (1'b0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (8'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .sym_time     (10'd0)
  );

  // the functional clocks run during the shift, and the OCCs must keep them off the chains
  always #6.1035 clk_core = ~clk_core;
  always #6.4 clk_eth = ~clk_eth;
  always #25 clk_reg = ~clk_reg;

  // one shift: scan_out is sampled at the end of the cycle, just before the new scan_in bits are driven,
  // and the rising edge of clk_scan comes in the middle of the cycle
  task automatic shift(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] seen);
    seen = scan_out;
    scan_in = bits;
    #(SCAN_PERIOD / 4);
    clk_scan = 1'b1;
    #(SCAN_PERIOD / 2);
    clk_scan = 1'b0;
    #(SCAN_PERIOD / 4);
  endtask

  logic [CHAINS-1:0] out_zero [];
  logic [CHAINS-1:0] out_one [];
  logic [CHAINS-1:0] sent_random [];
  logic [CHAINS-1:0] out_random [];
  logic [31:0] lfsr [CHAINS];

  task automatic fault(input int chain, input string message);
    faults++;
    chain_faults[chain]++;
    if (chain_faults[chain] <= 3) begin
      $display("scan-shift: chain %0d: %s", chain, message);
    end
  endtask

  initial begin
    bit given;

    void'($value$plusargs("max_length=%d", max_length));
    void'($value$plusargs("random_bits=%d", random_bits));
    for (int chain = 0; chain < CHAINS; chain++) begin
      given = $value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain]);
      if (!given) begin
        $fatal(1, "scan-shift: no expected length for chain %0d", chain);
      end
      if (expected_length[chain] >= max_length) begin
        $fatal(1, "scan-shift: chain %0d holds %0d flops, more than +max_length=%0d allows", chain,
          expected_length[chain], max_length);
      end
      measured_length[chain] = -1;
    end

    out_zero = new[max_length];
    out_one = new[max_length];
    sent_random = new[random_bits + max_length];
    out_random = new[random_bits + max_length];

    // let the OCC synchronizers settle on scan_en
    #(4 * SCAN_PERIOD);

    // flush with zeros, then with ones; the first one out gives the length
    for (int cycle = 0; cycle < max_length; cycle++) begin
      shift('0, out_zero[cycle]);
    end
    for (int cycle = 0; cycle < max_length; cycle++) begin
      shift('1, out_one[cycle]);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (measured_length[chain] < 0 && out_one[cycle][chain] === 1'b1) begin
          measured_length[chain] = cycle;
        end
      end
    end

    // a different pseudo-random stream on each chain, then zeros until every bit has come out
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h9e37_79b9 * (chain + 1) ^ 32'h5a5a_0f0f;
    end
    for (int cycle = 0; cycle < random_bits + max_length; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent_random[cycle][chain] = cycle < random_bits ? lfsr[chain][31] : 1'b0;
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
      end
      shift(sent_random[cycle], out_random[cycle]);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic expected;

      length = measured_length[chain];
      if (out_zero[max_length - 1][chain] === 1'b1 && out_one[max_length - 1][chain] === 1'b0) begin
        fault(chain, "inverts: zeros come out as ones and ones as zeros");
        continue;
      end
      if (length < 0) begin
        fault(chain, $sformatf("no one came out within %0d cycles", max_length));
        continue;
      end
      if (length != expected_length[chain]) begin
        fault(chain, $sformatf("delays %0d cycles, the netlist holds %0d flops", length, expected_length[chain]));
      end

      for (int cycle = length; cycle < max_length; cycle++) begin
        if (out_zero[cycle][chain] !== 1'b0) begin
          fault(chain, $sformatf("zero flush: %b at cycle %0d", out_zero[cycle][chain], cycle));
        end
      end
      for (int cycle = 0; cycle < max_length; cycle++) begin
        expected = cycle >= length;
        if (out_one[cycle][chain] !== expected) begin
          fault(chain, $sformatf("one flush: %b at cycle %0d, %b expected", out_one[cycle][chain], cycle, expected));
        end
      end
      for (int cycle = 0; cycle < random_bits + max_length; cycle++) begin
        expected = cycle < length ? 1'b1 : sent_random[cycle - length][chain];
        if (out_random[cycle][chain] !== expected) begin
          fault(chain, $sformatf("pattern: %b at cycle %0d, %b expected", out_random[cycle][chain], cycle, expected));
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan-shift: chain %0d length %0d expected %0d faults %0d", chain, measured_length[chain],
        expected_length[chain], chain_faults[chain]);
    end
    if (faults > 0) begin
      $fatal(1, "scan-shift: %0d faults", faults);
    end
    $display("scan-shift: passed");
    $finish;
  end

endmodule
