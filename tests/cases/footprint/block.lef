# Test input: a block's abstract with two pins
VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 5 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 0.1 ;
    PORT
      LAYER M4 ;
        RECT  9.9 2.0 10 2.024 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.2 0 1.224 0.096 ;
    END
  END data_out
END block
END LIBRARY
