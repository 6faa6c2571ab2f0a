# Three metals for the current density cases (a scalar, a width table, a layer without a limit); written for the test
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

LAYER Metal1
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE 1.0 ;
  ACCURRENTDENSITY RMS
    FREQUENCY 100 ;
    WIDTH 0.2 1.0 ;
    TABLEENTRIES 3.0 2.5 ;
END Metal1

LAYER Via1
  TYPE CUT ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE 0.5 ;
END Via1

LAYER Metal2
  TYPE ROUTING ;
  DIRECTION VERTICAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE
    WIDTH 0.2 1.0 3.0 ;
    TABLEENTRIES 2.0 1.6 1.2 ;
END Metal2

LAYER Via2
  TYPE CUT ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
  DCCURRENTDENSITY AVERAGE 0.5 ;
END Via2

LAYER Metal3
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 0.5 ;
  WIDTH 0.2 ;
  SPACING 0.2 ;
END Metal3

VIA Via1_2cut DEFAULT
  LAYER Metal1 ;
    RECT -0.4 -0.2 0.4 0.2 ;
  LAYER Via1 ;
    RECT -0.3 -0.1 -0.1 0.1 ;
    RECT 0.1 -0.1 0.3 0.1 ;
  LAYER Metal2 ;
    RECT -0.4 -0.2 0.4 0.2 ;
END Via1_2cut

END LIBRARY
