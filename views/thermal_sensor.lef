VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_sensor
  CLASS BLOCK ;
  FOREIGN thermal_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 18.000 ;
  SYMMETRY X Y ;
  PIN sel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.240 0.000 6.264 0.240 ;
    END
  END sel
  PIN en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.200 0.000 7.224 0.240 ;
    END
  END en
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 8.160 0.000 8.184 0.240 ;
    END
  END clk
  PIN valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.120 0.000 9.144 0.240 ;
    END
  END valid
  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.080 0.000 10.104 0.240 ;
    END
  END code[0]
  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.040 0.000 11.064 0.240 ;
    END
  END code[1]
  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.000 0.000 12.024 0.240 ;
    END
  END code[2]
  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.960 0.000 12.984 0.240 ;
    END
  END code[3]
  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 13.920 0.000 13.944 0.240 ;
    END
  END code[4]
  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 14.880 0.000 14.904 0.240 ;
    END
  END code[5]
  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 15.840 0.000 15.864 0.240 ;
    END
  END code[6]
  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.800 0.000 16.824 0.240 ;
    END
  END code[7]
  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 17.760 0.000 17.784 0.240 ;
    END
  END code[8]
  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 18.720 0.000 18.744 0.240 ;
    END
  END code[9]
  PIN VDDA
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 8.704 0.000 9.248 18.000 ;
        RECT 20.736 0.000 21.280 18.000 ;
    END
  END VDDA
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 2.752 0.000 3.296 18.000 ;
        RECT 14.720 0.000 15.264 18.000 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M6 ;
      RECT 0.000 0.000 24.000 18.000 ;
    LAYER M7 ;
      RECT 0.000 0.000 2.752 18.000 ;
      RECT 3.296 0.000 8.704 18.000 ;
      RECT 9.248 0.000 14.720 18.000 ;
      RECT 15.264 0.000 20.736 18.000 ;
      RECT 21.280 0.000 24.000 18.000 ;
  END
END thermal_sensor

END LIBRARY
