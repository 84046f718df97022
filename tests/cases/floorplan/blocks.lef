VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO dcb_layer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 200.16 BY 302.4 ;
  PIN vid_in_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 150.05 0.6 150.25 ;
    END
  END vid_in_tdata[0]
  PIN ring_in_frame
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 151.73 0.6 151.93 ;
    END
  END ring_in_frame
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 152.57 0.6 152.77 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 0 153.41 0.6 153.61 ;
    END
  END scan_in[1]
  PIN ring_out_frame
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.56 151.73 200.16 151.93 ;
    END
  END ring_out_frame
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.56 152.57 200.16 152.77 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT 199.56 153.41 200.16 153.61 ;
    END
  END scan_out[1]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal2 ;
        RECT 100.0 0 100.2 0.6 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT 50 5 52.2 297.4 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT 100 5 102.2 297.4 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
      RECT 0 0 200.16 302.4 ;
  END
END dcb_layer

MACRO test_cluster
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 409.7 BY 378.0 ;
  SITE CoreSite ;
END test_cluster

END LIBRARY
