# A top grid stage cut off inside its supply nets, as a write that ran out of disk leaves it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 200000 ) ;
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 7000 0 ) ( 7000 200000 )
      NEW M9 1600 + SHAPE STRIPE ( 17000 0 ) ( 17000 200000 )
