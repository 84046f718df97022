VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pekan_dcb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1101600 366660 ) ;
ROW ROW_south CoreSite 9600 11340 N DO 2255 BY 1 STEP 480 0 ;
ROW ROW_west CoreSite 9600 200340 N DO 201 BY 1 STEP 480 0 ;
ROW ROW_channel0 CoreSite 314880 200340 N DO 65 BY 1 STEP 480 0 ;
ROW ROW_east CoreSite 1036320 200340 N DO 116 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - u_layer0 dcb_layer + FIXED ( 110400 52920 ) N ;
    - u_layer1 dcb_layer + FIXED ( 350400 52920 ) N ;
    - u_layer2 dcb_layer + FIXED ( 590400 52920 ) N ;
    - u_layer3 dcb_layer + FIXED ( 830400 52920 ) N ;
    - u_west_node.r0 sg13g2_sdfrbpq_1 + PLACED ( 20160 200340 ) N ;
    - u_resolve.r1 sg13g2_sdfrbpq_1 + PLACED ( 1040160 200340 ) N ;
END COMPONENTS
PINS 14 ;
    - layer0_tdata[0] + NET layer0_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 600 203070 ) N ;
    - ref_sol + NET ref_sol + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 600 210000 ) N ;
    - ring_in_frame + NET ring_in_frame + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 600 204750 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 600 205590 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 600 206430 ) N ;
    - pix_tvalid + NET pix_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 1101000 210000 ) N ;
    - ring_out_frame + NET ring_out_frame + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 1101000 204750 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 1101000 205590 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -600 -100 ) ( 600 100 )
        + PLACED ( 1101000 206430 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -600 ) ( 100 600 )
        + PLACED ( 571200 600 ) N ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 -600 ) ( 100 600 )
        + PLACED ( 576000 600 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -600 ) ( 100 600 )
        + PLACED ( 60000 600 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + LAYER TopMetal2 ( 1098600 -5000 ) ( 1100600 5000 )
        + FIXED ( 1000 25000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1000 40000 ) N
      + PORT
        + LAYER TopMetal2 ( -1000 -5000 ) ( 1000 5000 )
        + FIXED ( 1100600 40000 ) N ;
END PINS
BLOCKAGES 8 ;
    - LAYER TopMetal1 RECT ( 110400 52920 ) ( 310560 355320 ) ;
    - LAYER TopMetal1 RECT ( 350400 52920 ) ( 550560 355320 ) ;
    - LAYER TopMetal1 RECT ( 590400 52920 ) ( 790560 355320 ) ;
    - LAYER TopMetal1 RECT ( 830400 52920 ) ( 1030560 355320 ) ;
    - PLACEMENT RECT ( 106400 48920 ) ( 314560 359320 ) ;
    - PLACEMENT RECT ( 346400 48920 ) ( 554560 359320 ) ;
    - PLACEMENT RECT ( 586400 48920 ) ( 794560 359320 ) ;
    - PLACEMENT RECT ( 826400 48920 ) ( 1034560 359320 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 25000 ) ( 1101600 25000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 50000 11340 ) ( 50000 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 330720 11340 ) ( 330720 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 571200 11340 ) ( 571200 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 811680 11340 ) ( 811680 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1060000 11340 ) ( 1060000 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 210000 11340 ) ( 210000 48920 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 450000 11340 ) ( 450000 48920 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 690000 11340 ) ( 690000 48920 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 930000 11340 ) ( 930000 48920 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 50000 25000 ) via7_8_4000_10000 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 40000 ) ( 1101600 40000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 58000 11340 ) ( 58000 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 338720 11340 ) ( 338720 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 579200 11340 ) ( 579200 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 819680 11340 ) ( 819680 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 1068000 11340 ) ( 1068000 355320 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 218000 11340 ) ( 218000 48920 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 458000 11340 ) ( 458000 48920 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 698000 11340 ) ( 698000 48920 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 938000 11340 ) ( 938000 48920 ) ;
END SPECIALNETS
NETS 10 ;
    - ring_clk ( PIN ring_clk ) ( u_west_node.r0 CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( u_resolve.r1 CLK ) + USE CLOCK ;
    - r0_q ( u_west_node.r0 Q ) ( u_west_node.r0 SCD ) ( u_west_node.r0 D ) + USE SIGNAL ;
    - r1_q ( u_resolve.r1 Q ) ( u_resolve.r1 SCD ) ( u_resolve.r1 D ) ( PIN pix_tvalid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_layer0 scan_in[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_layer0 scan_in[1] ) + USE SIGNAL ;
    - chain0_01 ( u_layer0 scan_out[0] ) ( u_layer1 scan_in[0] ) + USE SIGNAL ;
    - chain1_01 ( u_layer0 scan_out[1] ) ( u_layer1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[0] ( u_layer3 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_layer3 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
