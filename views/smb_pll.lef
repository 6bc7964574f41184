VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO smb_pll
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN smb_pll 0 0 ;
  SIZE 28.000 BY 28.000 ;
  SYMMETRY X Y ;
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.000 0.192 6.024 ;
    END
  END clk_out
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 6.960 0.192 6.984 ;
    END
  END lock
  PIN ref_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 7.920 0.192 7.944 ;
    END
  END ref_div[3]
  PIN ref_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 8.880 0.192 8.904 ;
    END
  END ref_div[2]
  PIN ref_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 9.840 0.192 9.864 ;
    END
  END ref_div[1]
  PIN ref_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 10.800 0.192 10.824 ;
    END
  END ref_div[0]
  PIN mult[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 11.760 0.192 11.784 ;
    END
  END mult[7]
  PIN mult[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 12.720 0.192 12.744 ;
    END
  END mult[6]
  PIN mult[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 13.680 0.192 13.704 ;
    END
  END mult[5]
  PIN mult[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 14.640 0.192 14.664 ;
    END
  END mult[4]
  PIN mult[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 15.600 0.192 15.624 ;
    END
  END mult[3]
  PIN mult[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 16.560 0.192 16.584 ;
    END
  END mult[2]
  PIN mult[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 17.520 0.192 17.544 ;
    END
  END mult[1]
  PIN mult[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 18.480 0.192 18.504 ;
    END
  END mult[0]
  PIN reset
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0.000 19.440 0.192 19.464 ;
    END
  END reset
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 0.000 20.400 0.192 20.424 ;
    END
  END ref_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.728 0.300 2.272 27.700 ;
        RECT 8.128 0.300 8.672 27.700 ;
        RECT 14.528 0.300 15.072 27.700 ;
        RECT 20.928 0.300 21.472 27.700 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 4.928 0.300 5.472 27.700 ;
        RECT 11.328 0.300 11.872 27.700 ;
        RECT 17.728 0.300 18.272 27.700 ;
        RECT 24.128 0.300 24.672 27.700 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 28.000 28.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 28.000 28.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 28.000 28.000 ;
    LAYER M4 ;
      RECT 0.276 0.000 28.000 28.000 ;
      RECT 0.000 0.000 0.276 5.916 ;
      RECT 0.000 6.108 0.276 6.876 ;
      RECT 0.000 7.068 0.276 7.836 ;
      RECT 0.000 8.028 0.276 8.796 ;
      RECT 0.000 8.988 0.276 9.756 ;
      RECT 0.000 9.948 0.276 10.716 ;
      RECT 0.000 10.908 0.276 11.676 ;
      RECT 0.000 11.868 0.276 12.636 ;
      RECT 0.000 12.828 0.276 13.596 ;
      RECT 0.000 13.788 0.276 14.556 ;
      RECT 0.000 14.748 0.276 15.516 ;
      RECT 0.000 15.708 0.276 16.476 ;
      RECT 0.000 16.668 0.276 17.436 ;
      RECT 0.000 17.628 0.276 18.396 ;
      RECT 0.000 18.588 0.276 19.356 ;
      RECT 0.000 19.548 0.276 20.316 ;
      RECT 0.000 20.508 0.276 28.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 28.000 28.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 28.000 28.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 1.632 28.000 ;
      RECT 2.368 0.000 4.832 28.000 ;
      RECT 5.568 0.000 8.032 28.000 ;
      RECT 8.768 0.000 11.232 28.000 ;
      RECT 11.968 0.000 14.432 28.000 ;
      RECT 15.168 0.000 17.632 28.000 ;
      RECT 18.368 0.000 20.832 28.000 ;
      RECT 21.568 0.000 24.032 28.000 ;
      RECT 24.768 0.000 28.000 28.000 ;
  END
END smb_pll

END LIBRARY
