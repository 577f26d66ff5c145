# One bank SRAM in a 60 x 100 um die, whose core leaves 3923 um2 for cells. With the 500 um2 of
# synthesized cells in utilization_sparse.summary, the starting utilization is 12.7%.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 100000 ) ;
COMPONENTS 4 ;
    - u_bank_0.u_macro fakeram_256x128 + FIXED ( 2160 2160 ) FN ;
    - u_match_0 NAND2xp5_ASAP7_75t_R + PLACED ( 30240 2160 ) N ;
    - u_queue_0 SDFHx1_ASAP7_75t_R + PLACED ( 31320 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 21600 2160 ) N ;
END COMPONENTS
END DESIGN
