VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pad_ring ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
COMPONENTS 8 ;
    - IO_BOND_u_pad_a bondpad_70x70 + FIXED ( 70000 405000 ) FW ;
    - IO_BOND_u_pad_b bondpad_70x70 + FIXED ( 405000 70000 ) N ;
    - IO_BOND_u_pad_vdd bondpad_70x70 + FIXED ( 860000 405000 ) W ;
    - IO_BOND_u_pad_c bondpad_70x70 + FIXED ( 405000 860000 ) FS ;
    - u_pad_a sg13g2_IOPadIn + FIXED ( 140000 400000 ) FW ;
    - u_pad_b sg13g2_IOPadOut4mA + FIXED ( 400000 140000 ) N ;
    - u_pad_vdd sg13g2_IOPadVdd + FIXED ( 680000 400000 ) W ;
    - u_pad_c sg13g2_IOPadIn + FIXED ( 400000 680000 ) FS ;
END COMPONENTS
PINS 5 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL ;
    - b + NET b + DIRECTION OUTPUT + USE SIGNAL ;
    - c + NET c + DIRECTION INPUT + USE SIGNAL ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( IO_BOND_u_pad_vdd pad ) ( * vdd ) + USE POWER ;
END SPECIALNETS
NETS 3 ;
    - a ( PIN a ) ( IO_BOND_u_pad_a pad ) ( u_pad_a pad ) + USE SIGNAL ;
    - b ( PIN b ) ( IO_BOND_u_pad_b pad ) ( u_pad_b pad ) + USE SIGNAL ;
    - c ( PIN c ) ( IO_BOND_u_pad_c pad )
      ( u_pad_c pad ) + USE SIGNAL
      + ROUTED TopMetal2 ( 405000 860000 ) ( 440000 * ) ;
END NETS
END DESIGN
