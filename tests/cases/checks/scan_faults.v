// Stand-in for chinaberry_fhi with eight short scan chains, three of them broken:
// chain 2 inverts between its second and third flop, chain 3 has a flop on the falling edge, so bits
// pass it half a cycle early, and chain 5 has a flop that takes its tied functional input in shift.
// Chains 6 and 7 pass to a second clock tree through a lockup latch.
module chinaberry_fhi (clk_core, clk_eth, clk_reg, clk_scan, rst_core_n, rst_eth_n, rst_reg_n,
    test_mode, scan_en, test_occ_sel, scan_in, scan_out, rx_tdata, rx_tkeep, rx_tlast, rx_tvalid,
    tx_tdata, tx_tkeep, tx_tlast, tx_tvalid, tx_tuser, tx_tready, reg_req, reg_write, reg_addr,
    reg_wdata, reg_ack, reg_rdata, sym_time);
 input clk_core;
 input clk_eth;
 input clk_reg;
 input clk_scan;
 input rst_core_n;
 input rst_eth_n;
 input rst_reg_n;
 input test_mode;
 input scan_en;
 input test_occ_sel;
 input [7:0] scan_in;
 output [7:0] scan_out;
 input [127:0] rx_tdata;
 input [15:0] rx_tkeep;
 input rx_tlast;
 input rx_tvalid;
 output [127:0] tx_tdata;
 output [15:0] tx_tkeep;
 output tx_tlast;
 output tx_tvalid;
 output [4:0] tx_tuser;
 input tx_tready;
 input reg_req;
 input reg_write;
 input [7:0] reg_addr;
 input [31:0] reg_wdata;
 output reg_ack;
 output [31:0] reg_rdata;
 input [9:0] sym_time;

 wire tree_a;
 wire tree_b;
 wire q_0_0;
 wire q_0_1;
 wire q_0_2;
 wire q_0_3;
 wire q_1_0;
 wire q_1_1;
 wire q_1_2;
 wire q_1_3;
 wire q_2_0;
 wire q_2_1;
 wire q_2_2;
 wire q_2_3;
 wire q_3_0;
 wire q_3_1;
 wire q_3_2;
 wire q_3_3;
 wire q_4_0;
 wire q_4_1;
 wire q_4_2;
 wire q_4_3;
 wire q_5_0;
 wire q_5_1;
 wire q_5_2;
 wire q_5_3;
 wire q_6_0;
 wire q_6_1;
 wire q_6_2;
 wire q_6_3;
 wire q_7_0;
 wire q_7_1;
 wire q_7_2;
 wire q_7_3;
 wire invert_2;
 wire lockup_6;
 wire lockup_7;

 sky130_fd_sc_hd__mux2_1 clock_mux_a (.A0(clk_core), .A1(clk_scan), .S(test_mode), .X(tree_a));
 sky130_fd_sc_hd__mux2_1 clock_mux_b (.A0(clk_eth), .A1(clk_scan), .S(test_mode), .X(tree_b));

 sky130_fd_sc_hd__sdfxtp_1 chain0_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[0]), .SCE(scan_en), .Q(q_0_0));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_0_0), .SCE(scan_en), .Q(q_0_1));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop2 (.CLK(tree_a), .D(1'b0), .SCD(q_0_1), .SCE(scan_en), .Q(q_0_2));
 sky130_fd_sc_hd__sdfxtp_1 chain0_flop3 (.CLK(tree_a), .D(1'b0), .SCD(q_0_2), .SCE(scan_en), .Q(q_0_3));
 assign scan_out[0] = q_0_3;

 sky130_fd_sc_hd__sdfxtp_1 chain1_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[1]), .SCE(scan_en), .Q(q_1_0));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_1_0), .SCE(scan_en), .Q(q_1_1));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop2 (.CLK(tree_a), .D(1'b0), .SCD(q_1_1), .SCE(scan_en), .Q(q_1_2));
 sky130_fd_sc_hd__sdfxtp_1 chain1_flop3 (.CLK(tree_a), .D(1'b0), .SCD(q_1_2), .SCE(scan_en), .Q(q_1_3));
 assign scan_out[1] = q_1_3;

 sky130_fd_sc_hd__sdfxtp_1 chain2_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[2]), .SCE(scan_en), .Q(q_2_0));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_2_0), .SCE(scan_en), .Q(q_2_1));
 sky130_fd_sc_hd__inv_1 chain2_invert (.A(q_2_1), .Y(invert_2));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop2 (.CLK(tree_a), .D(1'b0), .SCD(invert_2), .SCE(scan_en), .Q(q_2_2));
 sky130_fd_sc_hd__sdfxtp_1 chain2_flop3 (.CLK(tree_a), .D(1'b0), .SCD(q_2_2), .SCE(scan_en), .Q(q_2_3));
 assign scan_out[2] = q_2_3;

 sky130_fd_sc_hd__sdfxtp_1 chain3_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[3]), .SCE(scan_en), .Q(q_3_0));
 sky130_fd_sc_hd__sdfbbn_1 chain3_flop1 (.CLK_N(tree_a), .D(1'b0), .SCD(q_3_0), .SCE(scan_en),
    .SET_B(1'b1), .RESET_B(1'b1), .Q(q_3_1));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop2 (.CLK(tree_a), .D(1'b0), .SCD(q_3_1), .SCE(scan_en), .Q(q_3_2));
 sky130_fd_sc_hd__sdfxtp_1 chain3_flop3 (.CLK(tree_a), .D(1'b0), .SCD(q_3_2), .SCE(scan_en), .Q(q_3_3));
 assign scan_out[3] = q_3_3;

 sky130_fd_sc_hd__sdfxtp_1 chain4_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[4]), .SCE(scan_en), .Q(q_4_0));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_4_0), .SCE(scan_en), .Q(q_4_1));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop2 (.CLK(tree_a), .D(1'b0), .SCD(q_4_1), .SCE(scan_en), .Q(q_4_2));
 sky130_fd_sc_hd__sdfxtp_1 chain4_flop3 (.CLK(tree_a), .D(1'b0), .SCD(q_4_2), .SCE(scan_en), .Q(q_4_3));
 assign scan_out[4] = q_4_3;

 sky130_fd_sc_hd__sdfxtp_1 chain5_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[5]), .SCE(scan_en), .Q(q_5_0));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_5_0), .SCE(scan_en), .Q(q_5_1));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop2 (.CLK(tree_a), .D(1'b0), .SCD(q_5_1), .SCE(1'b0), .Q(q_5_2));
 sky130_fd_sc_hd__sdfxtp_1 chain5_flop3 (.CLK(tree_a), .D(1'b0), .SCD(q_5_2), .SCE(scan_en), .Q(q_5_3));
 assign scan_out[5] = q_5_3;

 sky130_fd_sc_hd__sdfxtp_1 chain6_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[6]), .SCE(scan_en), .Q(q_6_0));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_6_0), .SCE(scan_en), .Q(q_6_1));
 sky130_fd_sc_hd__dlxtn_1 lockup_6_latch (.D(q_6_1), .GATE_N(tree_a), .Q(lockup_6));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop2 (.CLK(tree_b), .D(1'b0), .SCD(lockup_6), .SCE(scan_en), .Q(q_6_2));
 sky130_fd_sc_hd__sdfxtp_1 chain6_flop3 (.CLK(tree_b), .D(1'b0), .SCD(q_6_2), .SCE(scan_en), .Q(q_6_3));
 assign scan_out[6] = q_6_3;

 sky130_fd_sc_hd__sdfxtp_1 chain7_flop0 (.CLK(tree_a), .D(1'b0), .SCD(scan_in[7]), .SCE(scan_en), .Q(q_7_0));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop1 (.CLK(tree_a), .D(1'b0), .SCD(q_7_0), .SCE(scan_en), .Q(q_7_1));
 sky130_fd_sc_hd__dlxtn_1 lockup_7_latch (.D(q_7_1), .GATE_N(tree_a), .Q(lockup_7));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop2 (.CLK(tree_b), .D(1'b0), .SCD(lockup_7), .SCE(scan_en), .Q(q_7_2));
 sky130_fd_sc_hd__sdfxtp_1 chain7_flop3 (.CLK(tree_b), .D(1'b0), .SCD(q_7_2), .SCE(scan_en), .Q(q_7_3));
 assign scan_out[7] = q_7_3;

 assign tx_tdata = 128'd0;
 assign tx_tkeep = 16'd0;
 assign tx_tlast = 1'b0;
 assign tx_tvalid = 1'b0;
 assign tx_tuser = 5'd0;
 assign reg_ack = 1'b0;
 assign reg_rdata = 32'd0;
endmodule
