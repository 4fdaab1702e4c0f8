VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO netpll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN netpll 0 0 ;
  SIZE 48.000 BY 60.000 ;
  SYMMETRY X Y ;

  PIN REFCLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 24.000 0.000 24.024 0.480 ;
    END
  END REFCLK

  PIN CLKOUT
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 24.000 59.520 24.024 60.000 ;
    END
  END CLKOUT

  PIN LOCK
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 24.960 59.520 24.984 60.000 ;
    END
  END LOCK

  PIN CFG[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 25.920 59.520 25.944 60.000 ;
    END
  END CFG[0]

  PIN CFG[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 26.880 59.520 26.904 60.000 ;
    END
  END CFG[1]

  PIN CFG[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 27.840 59.520 27.864 60.000 ;
    END
  END CFG[2]

  PIN CFG[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 28.800 59.520 28.824 60.000 ;
    END
  END CFG[3]

  PIN CFG[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 29.760 59.520 29.784 60.000 ;
    END
  END CFG[4]

  PIN CFG[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 30.720 59.520 30.744 60.000 ;
    END
  END CFG[5]

  PIN CFG[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 31.680 59.520 31.704 60.000 ;
    END
  END CFG[6]

  PIN CFG[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 32.640 59.520 32.664 60.000 ;
    END
  END CFG[7]

  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 3.200 1.000 4.800 59.000 ;
        RECT 19.200 1.000 20.800 59.000 ;
        RECT 35.200 1.000 36.800 59.000 ;
    END
  END VDDA

  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 11.200 1.000 12.800 59.000 ;
        RECT 27.200 1.000 28.800 59.000 ;
        RECT 43.200 1.000 44.800 59.000 ;
    END
  END VSS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 48.000 60.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 48.000 60.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 48.000 60.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 48.000 60.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 48.000 60.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 48.000 60.000 ;
    LAYER M5 ;
      RECT 0.000 0.552 48.000 59.448 ;
      RECT 0.000 0.000 23.928 0.552 ;
      RECT 24.096 0.000 48.000 0.552 ;
      RECT 0.000 59.448 23.928 60.000 ;
      RECT 24.096 59.448 24.888 60.000 ;
      RECT 25.056 59.448 25.848 60.000 ;
      RECT 26.016 59.448 26.808 60.000 ;
      RECT 26.976 59.448 27.768 60.000 ;
      RECT 27.936 59.448 28.728 60.000 ;
      RECT 28.896 59.448 29.688 60.000 ;
      RECT 29.856 59.448 30.648 60.000 ;
      RECT 30.816 59.448 31.608 60.000 ;
      RECT 31.776 59.448 32.568 60.000 ;
      RECT 32.736 59.448 48.000 60.000 ;
  END
END netpll

END LIBRARY
