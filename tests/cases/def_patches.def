VERSION 5.8 ;
DESIGN patches ;
UNITS DISTANCE MICRONS 4000 ;
NETS 3 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA12
      NEW M2 ( 5000 1000 ) RECT ( -100 -50 100 50 )
      NEW M3 ( 5000 1000 ) ( * 3000 ) ;
    - b ( u3 A ) ( u4 Y ) + USE SIGNAL
      + ROUTED M3 ( 2000 2000 ) MASK 1 RECT ( -36 -40 36 40 ) ( * 4000 )
      + SOURCE NETLIST ;
    - c ( u5 A ) + USE SIGNAL ;
END NETS
END DESIGN
