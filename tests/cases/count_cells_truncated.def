# A partition DEF cut off inside its components, as a write that ran out of disk leaves it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 18 ;
    - u_fanout_0 BUFx2_ASAP7_75t_SL + PLACED ( 1080 2160 ) N ;
    - u_fanout_1 INVx1_ASAP7_75t_SL + PLACED ( 2160 2160 ) N ;
    - u_match_0 NAND2xp5_ASAP7_75t_SL + PLACED ( 3240 2160 ) N ;
    - u_match_1 AND2x2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
    - u_match_2 NOR2xp33_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
