# Abstract of the small top with req_addr[1] and req_addr[2] swapped on the south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dlc_top
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 1.988 0 2.012 0.084 ;
    END
  END req_valid
  PIN req_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 2.988 0 3.012 0.084 ;
    END
  END req_ready
  PIN req_addr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 3.988 0 4.012 0.084 ;
    END
  END req_addr[0]
  PIN req_addr[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 4.988 0 5.012 0.084 ;
    END
  END req_addr[2]
  PIN req_addr[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 5.988 0 6.012 0.084 ;
    END
  END req_addr[1]
  PIN req_addr[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 6.988 0 7.012 0.084 ;
    END
  END req_addr[3]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 7.988 0 8.012 0.084 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 8.988 0 9.012 0.084 ;
    END
  END rst_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT 1.200 0.261 2.800 9.739 ;
        RECT 11.200 0.261 12.800 9.739 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.200 0.261 7.800 9.739 ;
        RECT 16.200 0.261 17.800 9.739 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0 0 20 10 ;
    LAYER M2 ;
      RECT 0 0 20 10 ;
    LAYER M3 ;
      RECT 0 0 20 10 ;
    LAYER M4 ;
      RECT 0 0 20 10 ;
    LAYER M5 ;
      RECT 0 0 20 10 ;
    LAYER M6 ;
      RECT 0 0 20 10 ;
    LAYER M7 ;
      RECT 0 0 20 10 ;
    LAYER M8 ;
      RECT 0 0 20 10 ;
    LAYER M9 ;
      RECT 0 0 20 10 ;
  END
END dlc_top

END LIBRARY
