VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 10000 ) ;
COMPONENTS 3 ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 4000 2160 ) N ;
    - u_lookup/g1 AO32x1_ASAP7_75t_R + PLACED ( 6000 ) N ;
    - u_lookup/g2 NAND2x1_ASAP7_75t_R + PLACED ( 8000 2160 ) N ;
END COMPONENTS
END DESIGN
