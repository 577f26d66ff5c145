# A top grid stage written before its M9 straps were added, with M8 straps alone
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
BLOCKAGES 1 ;
    - LAYER M9 RECT ( 100000 100000 ) ( 200000 200000 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 7000 ) ( 200000 7000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 17000 ) ( 200000 17000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M8 1600 + SHAPE STRIPE ( 0 2000 ) ( 200000 2000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 12000 ) ( 200000 12000 ) ;
END SPECIALNETS
END DESIGN
