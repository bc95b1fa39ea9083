VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO batken_tpr
  CLASS BLOCK ;
  SIZE 2598 BY 1299 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  421 1289 445 1299 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1287 1289 1311 1299 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2153 1289 2177 1299 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  854 0 878 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1720 0 1744 10 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  860 1289 872 1299 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1720 1289 1744 1299 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  421 0 445 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  1287 0 1311 10 ;
    END
    PORT
      LAYER TopMetal2 ;
        RECT  2153 0 2177 10 ;
    END
  END VSS
END batken_tpr

END LIBRARY
