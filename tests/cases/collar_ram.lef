VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO collar_ram_4x2
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN collar_ram_4x2 0 0 ;
  SIZE 4.000 BY 4.000 ;
  SYMMETRY X Y ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.200 0.024 0.224 ;
    END
  END clk
  PIN ce_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 0.600 0.024 0.624 ;
    END
  END ce_in
  PIN we_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.000 0.024 1.024 ;
    END
  END we_in
  PIN addr_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.400 0.024 1.424 ;
    END
  END addr_in[0]
  PIN addr_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 1.800 0.024 1.824 ;
    END
  END addr_in[1]
  PIN wd_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.200 0.024 2.224 ;
    END
  END wd_in[0]
  PIN wd_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 2.600 0.024 2.624 ;
    END
  END wd_in[1]
  PIN rd_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.000 0.024 3.024 ;
    END
  END rd_out[0]
  PIN rd_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 3.400 0.024 3.424 ;
    END
  END rd_out[1]
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 4.000 4.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 4.000 4.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 4.000 4.000 ;
  END
END collar_ram_4x2

END LIBRARY
