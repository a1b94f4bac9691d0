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
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.000 0.000 2.050 0.050 ;
    END
  END scan_en
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 2.500 0.000 2.550 0.050 ;
    END
  END scan_in[0]
  PIN scan_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.000 0.000 3.050 0.050 ;
    END
  END scan_in[1]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 3.500 0.000 3.550 0.050 ;
    END
  END scan_out[0]
  PIN scan_out[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 4.000 0.000 4.050 0.050 ;
    END
  END scan_out[1]
END bmrx_lane

END LIBRARY
