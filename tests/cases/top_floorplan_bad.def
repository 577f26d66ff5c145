# Top floorplan with known faults
# P3 stands in R0 beyond a 28 um channel, one key pin lies far above the corner, one result pin sits on the
# left edge, the notch is blocked only up to M6, and one partition pin lies off the east edge.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lfe_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 460032 413370 ) ;
ROW ROW_2_1 asap7sc7p5t 0 540 N DO 2777 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_nexthop.u_copy_0.u_macro fakeram_256x64 + FIXED ( 16524 10800 ) FN ;
    - u_nexthop.u_copy_1.u_macro fakeram_256x64 + FIXED ( 53244 10800 ) N ;
    - u_nexthop.u_copy_2.u_macro fakeram_256x64 + FIXED ( 69984 10800 ) FN ;
    - u_nexthop.u_copy_3.u_macro fakeram_256x64 + FIXED ( 106704 10800 ) N ;
    - u_partition_0 lfe_partition + FIXED ( 0 283500 ) N ;
    - u_partition_1 lfe_partition + FIXED ( 0 141750 ) N ;
    - u_partition_2 lfe_partition + FIXED ( 152010 0 ) FN ;
    - u_partition_3 lfe_partition + FIXED ( 320010 0 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 151890 142764 ) N ;
    - key_data[0] + NET key_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 151890 149484 ) N ;
    - key_data[1] + NET key_data[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 151890 250012 ) N ;
    - res_data[0] + NET res_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 52428 ) N ;
    - ctl_req + NET ctl_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 53436 ) N ;
END PINS
BLOCKAGES 7 ;
    - LAYER M1 RECT ( 152010 141750 ) ( 460032 413370 ) ;
    - LAYER M2 RECT ( 152010 141750 ) ( 460032 413370 ) ;
    - LAYER M3 RECT ( 152010 141750 ) ( 460032 413370 ) ;
    - LAYER M4 RECT ( 152010 141750 ) ( 460032 413370 ) ;
    - LAYER M5 RECT ( 152010 141750 ) ( 460032 413370 ) ;
    - LAYER M6 RECT ( 152010 141750 ) ( 460032 413370 ) ;
    - PLACEMENT RECT ( 152010 141750 ) ( 460032 413370 ) ;
END BLOCKAGES
END DESIGN
