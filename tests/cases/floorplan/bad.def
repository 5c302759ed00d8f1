VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chinaberry_fhi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1890000 1910000 ) ;
ROW ROW_0 unithd 5060 5440 FS DO 4093 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 5060 8160 N DO 4093 BY 1 STEP 460 0 ;
ROW ROW_2 unithd 5060 1900000 N DO 4093 BY 1 STEP 460 0 ;
COMPONENTS 4 ;
    - u_buffer.u_bank0_slice0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 35000 46560 ) N ;
    - u_descriptors.u_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 800000 46560 ) N + HALO 10000 10000 10000 10000 ;
    - u_rx_fifo.in_valid sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 40000 470000 ) N ;
    - u_tx.tx_tvalid sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1800000 900000 ) N ;
END COMPONENTS
PINS 5 ;
    - rx_tvalid + NET rx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 1500000 1000 ) N ;
    - tx_tvalid + NET tx_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -1000 -800 ) ( 1000 800 )
        + PLACED ( 1889000 900000 ) W ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 1000 )
        + PLACED ( 900000 1909000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -300 ) ( 1000 300 )
        + PLACED ( 1000 100000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -1000 -300 ) ( 1000 300 )
        + PLACED ( 1000 120000 ) E ;
END PINS
NETS 4 ;
    - rx_tvalid ( PIN rx_tvalid ) ( u_rx_fifo.in_valid D ) + USE SIGNAL ;
    - tx_tvalid ( PIN tx_tvalid ) ( u_tx.tx_tvalid Q ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_rx_fifo.in_valid SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
