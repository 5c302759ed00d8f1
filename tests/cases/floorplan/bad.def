# generated from a placed DEF by tests/cases/floorplan/make_bad_def.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN chinaberry_fhi ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( -500000 0 ) ( 1872000 1848000 ) ;
ROW ROW_330_1 unithd 5060 903040 N DO 2530 BY 1 STEP 460 0 ;
ROW ROW_336_2 unithd 703340 919360 N DO 2529 BY 1 STEP 460 0 ;
ROW ROW_674 unithd 5060 1838720 N DO 4047 BY 1 STEP 460 0 ;
ROW ROW_0_2 unithd 703340 5440 N DO 51 BY 1 STEP 460 0 ;
COMPONENTS 9 ;
    - u_buffer.u_bank0_slice0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 25860 ) FN + HALO 10000 10000 10000 10000 ;
    - u_buffer.u_bank0_slice1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 474360 ) FN ;
    - u_buffer.u_bank0_slice2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 10000 929760 ) FN + HALO 10000 10000 10000 10000 ;
    - u_buffer.u_bank1_slice0.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1178900 39660 ) FS + HALO 10000 10000 10000 10000 ;
    - u_buffer.u_bank1_slice1.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1178900 488160 ) N + HALO 10000 10000 10000 10000 ;
    - u_buffer.u_bank1_slice2.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1178900 950460 ) N + HALO 10000 10000 10000 10000 ;
    - u_buffer.u_bank1_slice3.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1173900 1399960 ) N + HALO 10000 10000 10000 10000 ;
    - u_descriptors.u_ram.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 737250 10000 ) W + HALO 10000 10000 10000 10000 ;
    - u_buffer.data_bank$_DFF_P_ sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1170000 600000 ) N ;
END COMPONENTS
PINS 17 ;
    - rx_tdata[0] + NET rx_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1024190 1847757 ) N ;
    - rx_tvalid + NET rx_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 903210 242 ) N ;
    - tx_tdata[0] + NET tx_tdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1871600 38420 ) N ;
    - tx_tdata[40] + NET tx_tdata[40] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1871600 20000 ) N ;
    - tx_tkeep[4] + NET tx_tkeep[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1871600 912900 ) N ;
    - tx_tvalid + NET tx_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1871600 481780 ) N ;
    - tx_tlast + NET tx_tlast + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -400 -150 ) ( 400 150 )
        + PLACED ( 1871600 486540 ) N ;
    - reg_ack + NET reg_ack + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1500000 242 ) N ;
    - sym_time[0] + NET sym_time[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1149310 242 ) N ;
    - sym_time[1] + NET sym_time[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1149770 242 ) N ;
    - spare_in + NET spare_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 1149770 242 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 300000 242 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 200330 242 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 450000 242 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 389850 242 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met4 ( -388410 -800 ) ( 388410 800 )
        + LAYER met5 ( -1148330 437800 ) ( -929610 439400 )
        + FIXED ( 1478270 929900 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -361270 -800 ) ( 361270 800 )
        + LAYER met5 ( -1500350 -925600 ) ( -793910 -924000 )
        + FIXED ( 1505410 1830900 ) N ;
END PINS
BLOCKAGES 11 ;
    - PLACEMENT + SOFT RECT ( 5060 5440 ) ( 693100 25860 ) ;
    - PLACEMENT + SOFT RECT ( 5060 442400 ) ( 693100 474360 ) ;
    - PLACEMENT + SOFT RECT ( 5060 890900 ) ( 693100 929760 ) ;
    - PLACEMENT + SOFT RECT ( 5060 1346300 ) ( 693100 1385160 ) ;
    - PLACEMENT + SOFT RECT ( 5060 1801700 ) ( 693100 1841440 ) ;
    - PLACEMENT + SOFT RECT ( 693100 5440 ) ( 737250 499780 ) ;
    - PLACEMENT + SOFT RECT ( 1134750 5440 ) ( 1178900 499780 ) ;
    - PLACEMENT RECT ( 1178900 456200 ) ( 1866680 488160 ) ;
    - PLACEMENT + SOFT RECT ( 1178900 904700 ) ( 1866680 950460 ) ;
    - PLACEMENT + SOFT RECT ( 1178900 1367000 ) ( 1866680 1399960 ) ;
    - PLACEMENT + SOFT RECT ( 1178900 1815500 ) ( 1866680 1841440 ) ;
END BLOCKAGES
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_buffer.data_bank$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_buffer.data_bank$_DFF_P_ Q ) + USE SIGNAL ;
END NETS
END DESIGN
