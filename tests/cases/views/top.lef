VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO heron_bmrx
  FOREIGN heron_bmrx 0 0 ;
  CLASS BLOCK ;
  SIZE 30.24 BY 12.15 ;
  PIN dsp_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.016 0.084 2.04 ;
    END
  END dsp_clk
  PIN gnt_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 10.08 0.084 10.104 ;
    END
  END gnt_ready
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  0 4 30.24 4.5 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  0 8 30.24 8.5 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT  0 0 30.24 12.15 ;
  END
END heron_bmrx

END LIBRARY
