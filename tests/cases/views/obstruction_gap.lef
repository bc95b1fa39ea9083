VERSION 5.8 ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO batken_tpr
  CLASS BLOCK ;
  SIZE 2598 BY 1299 ;
  OBS
    LAYER Metal1 ;
     RECT  0 0 2598 1299 ;
    LAYER Metal2 ;
     RECT  0 0 2598 1299 ;
    LAYER Metal3 ;
     RECT  0 0 1299 1299 ;
    LAYER Metal4 ;
     RECT  0 0 2598 1299 ;
    LAYER TopMetal1 ;
     RECT  0 0 2598 1299 ;
  END
END batken_tpr

END LIBRARY
