VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bpc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1000000 ) ;
COMPONENTS 4 ;
    - u_quad0 bpc_quad + FIXED ( 20000 200000 ) N ;
    - u_quad1 bpc_quad + FIXED ( 520000 200000 ) N ;
    - u_quad2 bpc_quad + FIXED ( 1020000 200000 ) N ;
    - u_quad3 bpc_quad + FIXED ( 1520000 200000 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 100000 0 ) ( 100000 1000000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 600000 0 ) ( 600000 1000000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 300000 0 ) ( 300000 1000000 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 800000 0 ) ( 800000 1000000 ) ;
END SPECIALNETS
END DESIGN
