# A Metal1 rail of 0.4 um, a Metal2 strap of 2 um and a two-cut via where they cross; written for the current density cases
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;

SPECIALNETS 1 ;
- VDD
  + ROUTED Metal1 400 ( 0 10000 ) ( 20000 10000 )
    NEW Metal2 2000 ( 10000 0 ) ( 10000 20000 )
    NEW Metal1 0 ( 10000 10000 ) Via1_2cut
  + USE POWER ;
END SPECIALNETS

END DESIGN
