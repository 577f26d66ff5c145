# A grid whose M9 straps stand 40 um apart, so some pads have no strap of their net under them
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 60000 0 ) ( 60000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 100000 0 ) ( 100000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 140000 0 ) ( 140000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 180000 0 ) ( 180000 200000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 1600 + SHAPE STRIPE ( 40000 0 ) ( 40000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 80000 0 ) ( 80000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 120000 0 ) ( 120000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 160000 0 ) ( 160000 200000 ) ;
END SPECIALNETS
END DESIGN
