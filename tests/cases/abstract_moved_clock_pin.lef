VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO harlane_ec
  FOREIGN harlane_ec 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 100 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal4 ;
        RECT  53.9 0 54.1 0.72 ;
    END
  END clk
  PIN tck
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  20.14 0 20.34 0.72 ;
    END
  END tck
  PIN eq_freeze
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 40.22 100 40.42 ;
    END
  END eq_freeze
  PIN eq_res_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  99.28 42.74 100 42.94 ;
    END
  END eq_res_valid
  PIN tdr_tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  22.54 0 22.74 0.72 ;
    END
  END tdr_tdo
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  30 5 44 95 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  60 5 74 95 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 100 100 ;
    LAYER TopMetal2 ;
     RECT  0 0 100 100 ;
  END
END harlane_ec
END LIBRARY
