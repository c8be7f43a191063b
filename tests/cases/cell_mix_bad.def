VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 9720 7020 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 2160 3240 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 2160 3510 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 2160 3780 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 2160 4050 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 2160 4320 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 2160 4590 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - u_fe.stage_a DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 2160 ) N ;
    - u_fe.stage_b DFFHQNx1_ASAP7_75t_SL + PLACED ( 3000 2430 ) N ;
    - u_fe.mux AO22x1_ASAP7_75t_R + PLACED ( 4000 2700 ) N ;
    - u_fe.drive BUFx2_ASAP7_75t_R + PLACED ( 4000 2970 ) N ;
    - u_fe.invert INVx1_ASAP7_75t_L + PLACED ( 5000 3240 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 5500 3240 ) N ;
END COMPONENTS
END DESIGN
