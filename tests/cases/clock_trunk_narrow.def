VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trunk_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_double
      + LAYER Metal2 WIDTH 400 SPACING 420
      + LAYER Metal3 WIDTH 400 SPACING 420
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420 ;
END NONDEFAULTRULES
COMPONENTS 3 ;
    - root_buffer sg13g2_buf_16 + PLACED ( 20000 50000 ) N ;
    - branch_west sg13g2_buf_8 + PLACED ( 120000 30000 ) N ;
    - branch_east sg13g2_buf_8 + PLACED ( 120000 70000 ) N ;
END COMPONENTS
PINS 1 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal3 ( -100 -100 ) ( 100 100 )
      + PLACED ( 0 50000 ) N ;
END PINS
NETS 2 ;
    - core_clk ( PIN core_clk ) ( root_buffer A ) + USE CLOCK
      + NONDEFAULTRULE clock_double
      + ROUTED Metal3 ( 0 50000 ) ( 20000 * ) Via2_XX ;
    - trunk_0 ( root_buffer X ) ( branch_west A ) ( branch_east A ) + USE CLOCK
      + NONDEFAULTRULE clock_double
      + ROUTED Metal4 ( 25000 50000 ) ( 25000 30000 ) Via3_XX
      NEW Metal4 ( 25000 50000 ) ( 25000 70000 ) Via3_XX
      NEW Metal3 ( 25000 30000 ) TAPER ( 120000 * ) Via2_XX
      NEW Metal3 ( 25000 70000 ) ( 120000 * ) Via2_XX ;
END NETS
END DESIGN
