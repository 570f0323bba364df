VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sbu_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN sbu_slice 0 0 ;
  SIZE 30.000 BY 10.800 ;
  SYMMETRY X Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 14.988 0.000 15.012 0.048 ;
    END
  END core_clk
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.988 0.000 11.012 0.048 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.988 0.000 12.012 0.048 ;
    END
  END scan_out[0]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 30.000 10.800 ;
    LAYER M2 ;
      RECT 0.000 0.000 30.000 10.800 ;
    LAYER M3 ;
      RECT 0.000 0.000 30.000 10.800 ;
  END
END sbu_slice

END LIBRARY
