// Stand-in for chinaberry_fhi whose acknowledge register has no reset, so reg_ack is unknown until the
// first request. Every other output is tied low.
module chinaberry_fhi (
  input  logic         clk_core,
  input  logic         clk_eth,
  input  logic         clk_reg,
  input  logic         clk_scan,
  input  logic         rst_core_n,
  input  logic         rst_eth_n,
  input  logic         rst_reg_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic         test_occ_sel,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic         rx_tlast,
  input  logic         rx_tvalid,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic         tx_tlast,
  output logic         tx_tvalid,
  output logic [4:0]   tx_tuser,
  input  logic         tx_tready,
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic [9:0]   sym_time
);

  always_ff @(posedge clk_reg) begin
    if (reg_req) begin
      reg_ack <= 1'b1;
    end
  end

  assign scan_out = '0;
  assign tx_tdata = '0;
  assign tx_tkeep = '0;
  assign tx_tlast = 1'b0;
  assign tx_tvalid = 1'b0;
  assign tx_tuser = '0;
  assign reg_rdata = '0;

endmodule
