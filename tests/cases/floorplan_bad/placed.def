VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN isonzo ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2299540 1447040 ) ;
ROW ROW_0 unithd 10120 10880 N DO 4955 BY 1 STEP 460 0 ;
ROW ROW_523 unithd 10120 1433440 FS DO 4955 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
    - u_cap0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30120 998760 ) N ;
    - u_bins0.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 808220 998760 ) FN ;
    - u_bins1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1586320 998760 ) S ;
    - u_cap1.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30120 515760 ) FN ;
    - u_bins2.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 808220 515760 ) S ;
    - u_bins3.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1586320 515760 ) FS ;
    - u_comb.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 30120 32760 ) S ;
    - u_fft.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 808220 20000 ) FS ;
    - u_bins4.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1586320 32760 ) FS ;
    - flop0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 700000 980000 ) N ;
    - flop1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 720000 980000 ) N ;
    - u_sync.stage1_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 740000 980000 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 0 ) ( 140 1000 )
        + PLACED ( 1400000 500 ) N ;
    - fe_i[0] + NET fe_i[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( 0 -300 ) ( 1000 300 )
        + PLACED ( 500 700000 ) E ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 0 )
        + PLACED ( 600000 1446540 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 0 )
        + PLACED ( 610000 1446540 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -1000 ) ( 140 0 )
        + PLACED ( 620000 1446540 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -1600 ) ( 800 0 )
        + PLACED ( 630000 1446540 ) S ;
END PINS
NETS 6 ;
    - core_clk ( PIN core_clk ) ( flop0 CLK ) ( flop1 CLK ) ( u_sync.stage1_q CLK ) + USE SIGNAL ;
    - fe_i[0] ( PIN fe_i[0] ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - chain0 ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - scan_out[0] ( flop1 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_sync.stage1_q SCD ) + USE SIGNAL ;
    - scan_out[1] ( u_sync.stage1_q Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
