VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN strap_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 1 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -10000 -5000 ) ( 10000 5000 )
        + FIXED ( 100000 95000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 90000 95000 ) ( 110000 95000 )
      NEW TopMetal2 4000 + SHAPE STRIPE ( 110000 95000 ) ( 190000 95000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 10000 50000 ) ( 190000 50000 ) ;
END SPECIALNETS
END DESIGN
