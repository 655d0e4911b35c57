VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxa_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 4 ;
    - u_logic/_001_ sg13g2_nand2_1 + PLACED ( 10080 7560 ) N ;
    - u_logic/_002_ sg13g2_nor2_1 + PLACED ( 12000 7560 ) N ;
    - u_logic/q_reg sg13g2_dfrbpq_1 + PLACED ( 13920 7560 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 30000 7560 ) N ;
END COMPONENTS
END DESIGN
