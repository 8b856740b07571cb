# Small tile abstract for the routed top check's tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO eq_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 5.0 ;
  PIN feed_s_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.988 0.000 1.012 0.096 ;
    END
  END feed_s_in[0]
  PIN dec_s_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0.000 2.012 0.096 ;
    END
  END dec_s_out[0]
  PIN bc_s_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.988 0.000 3.012 0.096 ;
    END
  END bc_s_in[0]
  PIN feed_n_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 0.988 4.904 1.012 5.000 ;
    END
  END feed_n_out[0]
  PIN dec_n_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 4.904 2.012 5.000 ;
    END
  END dec_n_in[0]
  PIN bc_n_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.988 4.904 3.012 5.000 ;
    END
  END bc_n_out[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.904 2.488 10.000 2.512 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0.5 1.0 9.5 1.288 ;
        RECT 0.5 3.0 9.5 3.288 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 10.0 5.0 ;
    LAYER M2 ;
      RECT 0 0 10.0 5.0 ;
    LAYER M3 ;
      RECT 0 0 10.0 5.0 ;
    LAYER M4 ;
      RECT 0 0 10.0 5.0 ;
    LAYER M5 ;
      RECT 0 0 10.0 5.0 ;
    LAYER M6 ;
      RECT 0 0 10.0 5.0 ;
  END
END eq_tile
END LIBRARY
