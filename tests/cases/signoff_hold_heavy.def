VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxa_carrier ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30000 ) ;
COMPONENTS 8 ;
    - u_logic/_001_ sg13g2_nand2_1 + PLACED ( 10080 7560 ) N ;
    - u_logic/_002_ sg13g2_nand2_1 + PLACED ( 12000 7560 ) N ;
    - u_logic/_003_ sg13g2_nor2_1 + PLACED ( 13920 7560 ) N ;
    - u_logic/_004_ sg13g2_inv_1 + PLACED ( 15840 7560 ) N ;
    - u_logic/q_reg sg13g2_dfrbpq_1 + PLACED ( 17280 7560 ) N ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 10080 11340 ) FS ;
    - u_logic/hold2 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 12000 11340 ) FS ;
    - u_logic/delay_cell sg13g2_dlygate4sd3_1 + PLACED ( 13920 11340 ) FS ;
END COMPONENTS
END DESIGN
