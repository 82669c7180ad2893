VERSION 5.8 ;
DESIGN t ;
UNITS DISTANCE MICRONS 1000 ;
NETS 4 ;
- a ( u1 Y ) ( u2 A )
  + ROUTED M3 ( 300 200 ) ( * 500 )
  NEW M2 ( 100 200 ) ( 300 * ) ;
- b ( u2 Y ) ( u3 A ) ( s1 A ) + USE SIGNAL
  + ROUTED M2 ( 100 800 ) ( 400 * )
  NEW M2 ( 400 800 ) ( 600 * ) ;
- c ( u3 Y ) ( u4 A )
  + ROUTED M4 ( 10 20 ) ( 40 * ) ;
- d ( s1 Y ) ( u5 A )
  + ROUTED M2 ( 1 2 ) ( 3 * ) ;
END NETS
END DESIGN
