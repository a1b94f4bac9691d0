VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO bmrx_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 6.48 BY 3.24 ;
  PIN dsp_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 3.200 3.190 3.250 3.240 ;
    END
  END dsp_clk
  PIN ring_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 1.500 3.190 1.550 3.240 ;
    END
  END ring_clk
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 1.000 0.000 1.050 0.050 ;
    END
  END smp_valid
  PIN busy
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.500 3.190 4.550 3.240 ;
    END
  END busy
END bmrx_lane

END LIBRARY
