VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dcb_layer ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1340160 2010960 ) ;
ROW ROW_band_0 CoreSite 9600 808920 N DO 2752 BY 1 STEP 480 0 ;
ROW ROW_band_1 CoreSite 9600 1198260 FS DO 2752 BY 1 STEP 480 0 ;
ROW ROW_spine_0 CoreSite 366240 11340 N DO 1266 BY 1 STEP 480 0 ;
ROW ROW_spine_1 CoreSite 366240 1995840 FS DO 1266 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_vbuf0_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 9600 1215140 ) W ;
    - u_vbuf1_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 994100 1215140 ) E ;
    - u_mdbuf0_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 9600 11340 ) W ;
    - u_mdbuf1_sram RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 994100 11340 ) E ;
    - u_logic_0 test_cluster + PLACED ( 420000 300000 ) N ;
    - u_logic_1 test_cluster + PLACED ( 420000 1400000 ) N ;
    - u_ring_node.f0 sg13g2_sdfrbpq_1 + PLACED ( 600000 808920 ) N ;
    - u_writer.f1 sg13g2_sdfrbpq_1 + PLACED ( 640000 808920 ) N ;
    - u_writer.f2 sg13g2_sdfrbpq_1 + PLACED ( 680000 808920 ) N ;
    - u_lockup1 sg13g2_dllrq_1 + PLACED ( 720000 808920 ) N ;
    - u_clkbuf sg13g2_buf_4 + PLACED ( 740000 808920 ) N ;
END COMPONENTS
PINS 14 ;
    - chain_in_valid + NET chain_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 1000020 ) N ;
    - chain_out_valid + NET chain0_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 1339560 1000020 ) N ;
    - vid_in_tdata[64] + NET vid_in_tdata[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 1001280 ) N ;
    - vid_out_tdata[64] + NET vid_out_tdata[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal5 ( -600 -150 ) ( 600 150 )
        + PLACED ( 1339560 1001280 ) N ;
    - vid_in_tdata[200] + NET vid_in_tdata[200] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 1002540 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 1003800 ) N ;
    - scan_out[0] + NET chain0_q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 1339560 1003800 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 600 1005060 ) N ;
    - scan_out[1] + NET scan_out1 + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -150 ) ( 600 150 )
        + PLACED ( 1339560 1005060 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 600240 600 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 605040 600 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 609840 600 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -150 -600 ) ( 150 600 )
        + PLACED ( 614640 600 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 0 ) ( 1100 1988280 )
        + FIXED ( 600000 11340 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 366240 11340 ) ( 973920 11340 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 600000 11340 ) ( 600000 1999620 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 600000 11340 ) via1_6_2200_440 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 366240 15120 ) ( 973920 15120 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 650000 11340 ) ( 650000 1999620 ) ;
END SPECIALNETS
NETS 13 ;
    - chain_in_valid ( PIN chain_in_valid ) ( u_ring_node.f0 D ) + USE SIGNAL ;
    - chain0_q ( u_ring_node.f0 Q ) ( PIN scan_out[0] ) ( PIN chain_out_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ring_node.f0 SCD ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_writer.f1 SCD ) + USE SIGNAL ;
    - f1_q ( u_writer.f1 Q ) ( u_writer.f2 SCD ) ( u_writer.f2 D ) + USE SIGNAL ;
    - f2_q ( u_writer.f2 Q ) ( u_lockup1 D ) ( u_writer.f1 D ) + USE SIGNAL ;
    - scan_out1 ( u_lockup1 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - clk ( PIN clk ) ( u_clkbuf A ) ( u_lockup1 GATE_N ) + USE CLOCK ;
    - clk_buf ( u_clkbuf X ) ( u_writer.f1 CLK ) ( u_writer.f2 CLK ) + USE CLOCK ;
    - ring_clk ( PIN ring_clk ) ( u_ring_node.f0 CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_ring_node.f0 SCE ) ( u_writer.f1 SCE ) ( u_writer.f2 SCE ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_ring_node.f0 RESET_B ) ( u_writer.f1 RESET_B ) ( u_writer.f2 RESET_B )
      ( u_lockup1 RESET_B ) + USE SIGNAL ;
    - vid_in_tdata[64] ( PIN vid_in_tdata[64] ) + USE SIGNAL ;
END NETS
END DESIGN
