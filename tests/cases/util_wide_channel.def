VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cresset ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 416880 208440 ) ;
ROW ROW_0 asap7sc7p5t 2160 84240 N DO 1000 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_cell_ram0.u_macro fakeram_256x128 + FIXED ( 17280 96240 ) FN ;
    - u_cell_ram4.u_macro fakeram_256x128 + FIXED ( 54000 96240 ) N ;
    - flop0 DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 84240 ) N ;
END COMPONENTS
END DESIGN
