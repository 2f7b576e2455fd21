VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unread ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
NETS 1 ;
    - a + USE SIGNAL
      + ROUTED M3 ( 1369 1185 ) VIA23 ( * 717 ) VIA23 ( 940 * )
     VIRTUAL ( 937 * ) ;
END NETS
END DESIGN
