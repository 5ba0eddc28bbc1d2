# ahb_hsel stands one M5 track (0.096 um) east of its place in the DEF beside it
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tinikling_otg
  FOREIGN tinikling_otg 0 0 ;
  CLASS BLOCK ;
  SIZE 302.4 BY 203.04 ;
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  112.128 0 112.152 0.084 ;
    END
  END ahb_hsel
  PIN irq
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  120.192 0 120.216 0.084 ;
    END
  END irq
  PIN s_axis_pix_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 100.5 0.084 100.524 ;
    END
  END s_axis_pix_tvalid
END tinikling_otg

END LIBRARY
