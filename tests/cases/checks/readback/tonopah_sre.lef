# tonopah_sre.lef    Small abstract for the read-back tests
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tonopah_sre
  FOREIGN tonopah_sre 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN tap_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  3.988 0.000 4.012 0.240 ;
    END
  END tap_data[0]
  PIN tap_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  5.988 0.000 6.012 0.240 ;
    END
  END tap_data[1]
  PIN tap_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.988 0.000 9.012 0.240 ;
    END
  END tap_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 0.000 10.012 0.240 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.988 0.000 11.012 0.240 ;
    END
  END rst_n
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  4.984 9.760 5.016 10.000 ;
    END
  END res_valid
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  14.988 9.760 15.012 10.000 ;
    END
  END ahb_hsel
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0.000 4.988 0.240 5.012 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.760 4.988 20.000 5.012 ;
    END
  END scan_out[0]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  4.000 1.000 5.600 9.000 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  14.000 1.000 15.600 9.000 ;
    END
  END VSS
END tonopah_sre

END LIBRARY
