VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 3 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED M2 ( 100 200 ) ( 300 * )
  NEW M3 ( 300 200 ) ( * 500 ) ;
- b ( u2 Y ) ( u3 A ) + USE SIGNAL
  + ROUTED M2 ( 100 800 ) ( 400 * ) ;
- c ( u3 Y ) ( u4 A )
  + ROUTED M4 ( 10 20 ) ( 30 * ) ;
END NETS
END DESIGN
