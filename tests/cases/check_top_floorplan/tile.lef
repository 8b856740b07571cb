# Small tile abstract for the top floorplan check's tests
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
  PIN feed_s_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.488 0.000 1.512 0.096 ;
    END
  END feed_s_in[1]
  PIN dec_s_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0.000 2.012 0.096 ;
    END
  END dec_s_out[0]
  PIN dec_s_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.488 0.000 2.512 0.096 ;
    END
  END dec_s_out[1]
  PIN bc_s_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.988 0.000 3.012 0.096 ;
    END
  END bc_s_in[0]
  PIN scan_up_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.488 0.000 3.512 0.096 ;
    END
  END scan_up_in[0]
  PIN scan_dn_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 0.000 4.012 0.096 ;
    END
  END scan_dn_out[0]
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
  PIN scan_up_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.488 4.904 3.512 5.000 ;
    END
  END scan_up_out[0]
  PIN scan_dn_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 4.904 4.012 5.000 ;
    END
  END scan_dn_in[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.904 2.488 10.000 2.512 ;
    END
  END clk
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.904 1.988 10.000 2.012 ;
    END
  END scan_en
  OBS
    LAYER M5 ;
      RECT 0.2 0.2 9.8 4.8 ;
  END
END eq_tile
END LIBRARY
