# A cell master that no LEF holds, which the census must refuse rather than leave out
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
    - u_match_2 NOR2x9_ASAP7_75t_Q + PLACED ( 5400 2160 ) N ;
    - u_queue_0 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
    - u_queue_1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
    - u_queue_2 BUFx4_ASAP7_75t_R + PLACED ( 1080 2430 ) FS ;
    - u_queue_3 INVx2_ASAP7_75t_L + PLACED ( 2160 2430 ) FS ;
    - u_queue_4 AND2x2_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 19892 2160 ) FN ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 19892 2430 ) S ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
    - DECAP_0 DECAPx2_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
    - u_bank_0.u_macro fakeram_256x128 + FIXED ( 11000 0 ) N ;
END COMPONENTS
END DESIGN
