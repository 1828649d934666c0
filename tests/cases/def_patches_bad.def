VERSION 5.8 ;
DESIGN patches_bad ;
UNITS DISTANCE MICRONS 4000 ;
NETS 1 ;
    - a ( u1 A ) ( u2 Y ) + USE SIGNAL
      + ROUTED M2 ( 1000 1000 ) ( 5000 * ) VIA12 RECT ( -100 -50 100 50 ) ;
END NETS
END DESIGN
