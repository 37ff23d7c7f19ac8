VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO handoff_block
  FOREIGN handoff_block 0 0 ;
  CLASS BLOCK ;
  SIZE 10.08 BY 8.64 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.004 0.084 2.028 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.020 0.084 4.044 ;
    END
  END data_in[1]
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 6.036 0.084 6.060 ;
    END
  END clk
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  9.996 4.020 10.08 4.044 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  0 7.056 10.08 7.344 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  0 1.296 10.08 1.584 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 10.08 8.64 ;
    LAYER M2 ;
     RECT  0 0 10.08 8.64 ;
    LAYER M3 ;
     RECT  0 0 10.08 8.64 ;
  END
END handoff_block
END LIBRARY
