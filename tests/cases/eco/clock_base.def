VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_branch ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 50000 ) ;
NETS 1 ;
    - clknet_leaf_1 ( clkbuf_leaf_1 X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED Metal3 ( 20160 10080 ) RECT ( 45 -100 565 100 )
      NEW Metal2 ( 20160 10080 ) RECT ( -100 45 100 565 )
      NEW Metal4 ( 20160 10080 ) ( * 30240 )
      NEW Metal3 ( 20160 30240 ) ( 40320 * )
      NEW Metal4 ( 20160 10080 ) Via3_XY
      NEW Metal3 ( 20160 30240 ) Via3_XY
      NEW Metal2 ( 20160 10080 ) Via2_YX
      NEW Metal2 ( 40320 30240 ) Via2_YX
      NEW Metal1 ( 20160 10080 ) Via1_XY
      NEW Metal1 ( 40320 30240 ) Via1_XY ;
END NETS
END DESIGN
