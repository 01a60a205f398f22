VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO freq_synth
  CLASS BLOCK ;
  FOREIGN freq_synth 0 0 ;
  ORIGIN 0 0 ;
  SIZE 45.000 BY 45.000 ;
  SYMMETRY X Y ;
  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 44.800 2.016 45.000 2.040 ;
    END
  END ref_clk
  PIN cp_trim[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 3.456 45.000 3.480 ;
    END
  END cp_trim[0]
  PIN cp_trim[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 4.896 45.000 4.920 ;
    END
  END cp_trim[1]
  PIN cp_trim[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 6.336 45.000 6.360 ;
    END
  END cp_trim[2]
  PIN fb_div[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 7.776 45.000 7.800 ;
    END
  END fb_div[0]
  PIN fb_div[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 9.216 45.000 9.240 ;
    END
  END fb_div[1]
  PIN fb_div[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 10.656 45.000 10.680 ;
    END
  END fb_div[2]
  PIN fb_div[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 12.096 45.000 12.120 ;
    END
  END fb_div[3]
  PIN fb_div[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 13.536 45.000 13.560 ;
    END
  END fb_div[4]
  PIN fb_div[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 14.976 45.000 15.000 ;
    END
  END fb_div[5]
  PIN lock
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 44.800 16.416 45.000 16.440 ;
    END
  END lock
  PIN clk_out
    DIRECTION OUTPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 44.800 19.296 45.000 19.320 ;
    END
  END clk_out
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 6.436 0.000 8.036 45.000 ;
        RECT 14.436 0.000 16.036 45.000 ;
    END
  END VDDA
  PIN VSSA
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 28.916 0.000 30.516 45.000 ;
        RECT 36.916 0.000 38.516 45.000 ;
    END
  END VSSA
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 44.700 45.000 ;
      RECT 44.700 0.000 45.000 1.920 ;
      RECT 44.700 2.136 45.000 3.360 ;
      RECT 44.700 3.576 45.000 4.800 ;
      RECT 44.700 5.016 45.000 6.240 ;
      RECT 44.700 6.456 45.000 7.680 ;
      RECT 44.700 7.896 45.000 9.120 ;
      RECT 44.700 9.336 45.000 10.560 ;
      RECT 44.700 10.776 45.000 12.000 ;
      RECT 44.700 12.216 45.000 13.440 ;
      RECT 44.700 13.656 45.000 14.880 ;
      RECT 44.700 15.096 45.000 16.320 ;
      RECT 44.700 16.536 45.000 19.200 ;
      RECT 44.700 19.416 45.000 45.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 44.700 45.000 ;
      RECT 44.700 0.000 45.000 1.816 ;
      RECT 44.700 2.240 45.000 3.256 ;
      RECT 44.700 3.680 45.000 4.696 ;
      RECT 44.700 5.120 45.000 6.136 ;
      RECT 44.700 6.560 45.000 7.576 ;
      RECT 44.700 8.000 45.000 9.016 ;
      RECT 44.700 9.440 45.000 10.456 ;
      RECT 44.700 10.880 45.000 11.896 ;
      RECT 44.700 12.320 45.000 13.336 ;
      RECT 44.700 13.760 45.000 14.776 ;
      RECT 44.700 15.200 45.000 16.216 ;
      RECT 44.700 16.640 45.000 19.096 ;
      RECT 44.700 19.520 45.000 45.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M8 ;
      RECT 0.000 0.000 45.000 45.000 ;
    LAYER M9 ;
      RECT 0.000 0.000 5.436 45.000 ;
      RECT 9.036 0.000 13.436 45.000 ;
      RECT 17.036 0.000 27.916 45.000 ;
      RECT 31.516 0.000 35.916 45.000 ;
      RECT 39.516 0.000 45.000 45.000 ;
  END
END freq_synth

END LIBRARY
