// One scan chain of two flops, a spare flop and a flop that the stitching missed.
module chinaberry_fhi (clk_core, scan_en, scan_in, scan_out);
 input clk_core;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire q_0;
 wire q_1;
 wire q_lost;
 wire q_spare;
 wire low;
 wire high;
 sky130_fd_sc_hd__sdfxtp_1 \u_writer.first  (.CLK(clk_core), .D(low), .SCD(scan_in[0]), .SCE(scan_en), .Q(q_0));
 sky130_fd_sc_hd__sdfxtp_1 \u_writer.second  (.CLK(clk_core), .D(low), .SCD(q_0), .SCE(scan_en), .Q(q_1));
 sky130_fd_sc_hd__sdfxtp_1 \u_writer.lost  (.CLK(clk_core), .D(low), .SCD(low), .SCE(scan_en), .Q(q_lost));
 sky130_fd_sc_hd__conb_1 \spare_0.tie  (.HI(high), .LO(low));
 sky130_fd_sc_hd__sdfrtp_1 \spare_0.sdfrtp_1  (.CLK(clk_core), .D(low), .SCD(low), .SCE(low), .RESET_B(high), .Q(q_spare));
 assign scan_out[0] = q_1;
endmodule
