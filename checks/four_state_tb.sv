`timescale 1ns/1ps

module four_state_tb;

  int idle_cycles = 300;
  int frame_cycles = 300;
  int frame_bytes = 100;
  int unknowns = 0;
  int checked = 0;
  int beats_out = 0;
  int frames_out = 0;
  int faults = 0;
  bit checking = 1'b0;

  logic clk_core = 1'b0;
  logic clk_eth = 1'b0;
  logic clk_reg = 1'b0;
  logic clk_scan = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_eth_n = 1'b1;
  logic rst_reg_n = 1'b1;

  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic         rx_tlast = 1'b0;
  logic         rx_tvalid = 1'b0;

  wire  [7:0]   scan_out;
  wire  [127:0] tx_tdata;
  wire  [15:0]  tx_tkeep;
  wire          tx_tlast;
  wire          tx_tvalid;
  wire  [4:0]   tx_tuser;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;

  chinaberry_fhi dut (
    .clk_core     (clk_core),
    .clk_eth      (clk_eth),
    .clk_reg      (clk_reg),
    .clk_scan     (clk_scan),
    .rst_core_n   (rst_core_n),
    .rst_eth_n    (rst_eth_n),
    .rst_reg_n    (rst_reg_n),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .test_occ_sel (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out),
    .rx_tdata     (rx_tdata),
    .rx_tkeep     (rx_tkeep),
    .rx_tlast     (rx_tlast),
    .rx_tvalid    (rx_tvalid),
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

  always #6.1035 clk_core = ~clk_core;
  always #6.4 clk_eth = ~clk_eth;
  always #25 clk_reg = ~clk_reg;
  always #20 clk_scan = ~clk_scan;

  // control outputs, sampled in the middle of every cycle of each clock
  string output_names [5] = '{"tx_tvalid", "tx_tlast", "tx_tuser", "reg_ack", "scan_out"};
  int unknown_samples [5];
  realtime last_unknown [5];

  task automatic sample(input string clock);
    logic unknown [5];
    unknown[0] = $isunknown(tx_tvalid);
    unknown[1] = $isunknown(tx_tlast);
    unknown[2] = $isunknown(tx_tuser);
    unknown[3] = $isunknown(reg_ack);
    unknown[4] = $isunknown(scan_out);
    checked++;
    if (unknown.or()) begin
      unknowns++;
      if (unknowns <= 5) begin
        $display("four-state: %t, %s: tx_tvalid %b tx_tlast %b tx_tuser %b reg_ack %b scan_out %b",
          $realtime, clock, tx_tvalid, tx_tlast, tx_tuser, reg_ack, scan_out);
      end
    end
    for (int index = 0; index < 5; index++) begin
      if (unknown[index]) begin
        unknown_samples[index]++;
        last_unknown[index] = $realtime;
      end
    end
  endtask

  always @(negedge clk_core) if (checking) sample("clk_core");
  always @(negedge clk_eth) if (checking) sample("clk_eth");
  always @(negedge clk_reg) if (checking) sample("clk_reg");

  always @(posedge clk_core) begin
    if (checking && tx_tvalid === 1'b1) begin
      beats_out++;
      if (tx_tlast === 1'b1) begin
        frames_out++;
      end
    end
  end

  // a management frame (EtherType 0x0800) needs no table entry
  task automatic send_frame(input int length);
    logic [7:0] frame [];
    int beats;

    frame = new[length];
    for (int index = 0; index < length; index++) begin
      frame[index] = 8'(index * 37 + 11);
    end
    frame[12] = 8'h08;
    frame[13] = 8'h00;
    beats = (length + 15) / 16;

    for (int beat = 0; beat < beats; beat++) begin
      @(posedge clk_eth);
      #1;
      rx_tvalid = 1'b1;
      rx_tlast = beat == beats - 1;
      for (int lane = 0; lane < 16; lane++) begin
        int index = beat * 16 + lane;
        rx_tdata[8*lane +: 8] = index < length ? frame[index] : 8'h00;
        rx_tkeep[lane] = index < length;
      end
    end
    @(posedge clk_eth);
    #1;
    rx_tvalid = 1'b0;
    rx_tlast = 1'b0;
    rx_tkeep = '0;
    rx_tdata = '0;
  endtask

  initial begin
    void'($value$plusargs("idle_cycles=%d", idle_cycles));
    void'($value$plusargs("frame_cycles=%d", frame_cycles));
    void'($value$plusargs("frame_bytes=%d", frame_bytes));

    $timeformat(-9, 1, " ns", 12);

    // every reset asserted before the first clock edge and held well past its minimum length
    #1;
    rst_core_n = 1'b0;
    rst_eth_n = 1'b0;
    rst_reg_n = 1'b0;
    #1000;
    rst_reg_n = 1'b1;
    rst_core_n = 1'b1;
    rst_eth_n = 1'b1;
    checking = 1'b1;

    repeat (idle_cycles) @(posedge clk_core);
    if (beats_out != 0) begin
      $display("four-state: %0d beats left while the line input was idle", beats_out);
      faults++;
    end

    // the first frame after rst_eth_n ends the drop that the release starts, so only the second one leaves
    send_frame(16);
    repeat (20) @(posedge clk_eth);
    send_frame(frame_bytes);
    repeat (frame_cycles) @(posedge clk_core);
    checking = 1'b0;

    $display("four-state: %0d samples, %0d with an unknown control output, %0d beats and %0d frames out",
      checked, unknowns, beats_out, frames_out);
    if (frames_out != 1 || beats_out != (frame_bytes + 15) / 16) begin
      $display("four-state: the frame sent did not leave as one frame of %0d beats", (frame_bytes + 15) / 16);
      faults++;
    end
    for (int index = 0; index < 5; index++) begin
      if (unknown_samples[index] > 0) begin
        $display("four-state: %s unknown in %0d samples, the last at %t", output_names[index],
          unknown_samples[index], last_unknown[index]);
      end
    end
    if (unknowns > 0) begin
      $display("four-state: control outputs unknown in %0d samples", unknowns);
      faults++;
    end
    if (faults > 0) begin
      $fatal(1, "four-state: failed");
    end
    $display("four-state: passed");
    $finish;
  end

endmodule
