VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cresset_plane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 7560 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop1 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop2 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop3 DFFHQNx1_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
    - flop4 DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1350 ) FS ;
    - flop5 DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
    - flop6 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + FIXED ( 5400 1080 ) N ;
    - fill0 FILLER_ASAP7_75t_R + PLACED ( 5508 1080 ) N ;
    - decap0 DECAPx10_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
END COMPONENTS
END DESIGN
