VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO batken_tpr
  CLASS BLOCK ;
  SIZE 2598 BY 1299 ;
  PIN fm_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 571.52 1 571.72 ;
    END
  END fm_tdata[0]
  PIN fm_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  0 623.6 1 623.8 ;
    END
  END fm_tdata[1]
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 679.9 1 680.1 ;
    END
  END core_clk
  PIN fm_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 727.34 1 727.54 ;
    END
  END fm_tvalid
  PIN tdo
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 987.26 1 987.46 ;
    END
  END tdo
  PIN spare_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1200 0 1200.2 1 ;
    END
  END spare_in
END batken_tpr

END LIBRARY
