VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rxa_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 30000 ) ;
COMPONENTS 11 ;
    - u_aligner/_101_ sg13g2_nand2_1 + PLACED ( 10080 11340 ) N ;
    - u_aligner/_102_ sg13g2_nand2_1 + PLACED ( 12000 11340 ) N ;
    - u_aligner/_103_ sg13g2_nand2_1 + PLACED ( 13920 11340 ) N ;
    - u_aligner/_104_ sg13g2_nand2_1 + PLACED ( 15840 11340 ) N ;
    - u_aligner/_105_ sg13g2_xor2_1 + PLACED ( 17760 11340 ) N ;
    - u_aligner/_106_ sg13g2_xor2_1 + PLACED ( 21600 11340 ) N ;
    - u_aligner/_107_ sg13g2_mux2_1 + PLACED ( 25440 11340 ) N ;
    - u_aligner/offset_reg_0_ sg13g2_dfrbpq_1 + PLACED ( 10080 15120 ) FS ;
    - u_aligner/offset_reg_1_ sg13g2_dfrbpq_1 + PLACED ( 23040 15120 ) FS ;
    - u_aligner/offset_reg_2_ sg13g2_dfrbpq_1 + PLACED ( 36000 15120 ) FS ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 30240 11340 ) N ;
END COMPONENTS
END DESIGN
