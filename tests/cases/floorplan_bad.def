VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 240000 150000 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 1000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 100000 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 147570 FS DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_l1.u_data0.u_ram fakeram_256x128 + FIXED ( 80000 2160 ) FN ;
    - u_l1.u_data1.u_ram fakeram_256x128 + FIXED ( 108720 2160 ) N ;
    - u_l1.u_data2.u_ram fakeram_256x128 + FIXED ( 125440 2160 ) S ;
    - u_l1.u_data3.u_ram fakeram_256x128 + FIXED ( 154160 5000 ) N ;
    - u_fe.stage_a SDFHx1_ASAP7_75t_R + PLACED ( 3000 100000 ) N ;
    - u_fe.stage_b SDFHx1_ASAP7_75t_R + PLACED ( 6000 100000 ) N ;
    - u_reg.u_sync.stage1 SDFHx1_ASAP7_75t_R + PLACED ( 9000 100000 ) N ;
    - u_fe.plain DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 100000 ) N ;
    - u_fe.inside BUFx2_ASAP7_75t_R + PLACED ( 107000 50000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 500 )
        + FIXED ( 120000 149500 ) N ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 0 ) ( 12 500 )
        + PLACED ( 240000 50000 ) W ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M9 ( -12 0 ) ( 12 500 )
        + PLACED ( 0 50000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 20000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 22000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 500 )
        + PLACED ( 24000 0 ) N ;
END PINS
SPECIALNETS 3 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 56160 2160 )
      NEW M8 1200 + SHAPE STRIPE ( 2160 5000 ) ( 237840 5000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 56160 2430 ) ;
    - clk ( * CLK ) + USE CLOCK
      + ROUTED M8 400 + SHAPE STRIPE ( 2160 90000 ) ( 237840 90000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ( u_fe.stage_a CLK ) ( u_fe.stage_b CLK ) ( u_reg.u_sync.stage1 CLK ) ( u_fe.plain CLK ) + USE CLOCK ;
    - scan_en ( PIN scan_en ) ( u_fe.stage_a SE ) ( u_fe.stage_b SE ) ( u_reg.u_sync.stage1 SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_fe.stage_a SI ) + USE SIGNAL ;
    - a_q ( u_fe.stage_a QN ) ( u_fe.inside A ) + USE SIGNAL ;
    - b_q ( u_fe.stage_b QN ) ( u_reg.u_sync.stage1 SI ) + USE SIGNAL ;
    - sync_q ( u_reg.u_sync.stage1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
