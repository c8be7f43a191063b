VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mdc ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 30000 ) ;
COMPONENTS 53 ;
    - u_l1_data0 fakeram_small + FIXED ( 22000 0 ) N ;
    - u_l1_data1 fakeram_small + FIXED ( 42000 0 ) N ;
    - u_l2_tag fakeram_small
      + FIXED ( 84000 12000 ) N ;
    - spare_c00_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 8000 15120 ) N ;
    - spare_c00_dff_1 SDFHx1_ASAP7_75t_R + PLACED ( 9350 15120 ) N ;
    - spare_c00_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 10700 15120 ) N ;
    - spare_c00_nand2_1 NAND2x1_ASAP7_75t_SL + PLACED ( 11024 15120 ) N ;
    - spare_c00_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 11348 15120 ) N ;
    - spare_c00_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 11672 15120 ) N ;
    - spare_c00_inv_0 INVx1_ASAP7_75t_R + PLACED ( 11996 15120 ) N ;
    - spare_c00_inv_1 INVx1_ASAP7_75t_R + PLACED ( 12158 15120 ) N ;
    - spare_c00_ao22 AOI22x1_ASAP7_75t_R + PLACED ( 12320 15120 ) N ;
    - spare_c00_xor2 XNOR2x1_ASAP7_75t_R + PLACED ( 12860 15120 ) N ;
    - spare_c00_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 13400 15120 ) N ;
    - spare_c00_buf_1 BUFx4f_ASAP7_75t_R + PLACED ( 13832 15120 ) N ;
    - spare_c00_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 14264 15120 ) N ;
    - spare_c00_tielo TIELOx1_ASAP7_75t_R + PLACED ( 14426 15120 ) N ;
    - spare_c01_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 62000 15120 ) N ;
    - spare_c01_dff_1 SDFHx1_ASAP7_75t_R + PLACED ( 63350 15120 ) N ;
    - spare_c01_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 64700 15120 ) N ;
    - spare_c01_nand2_1 NAND2x1_ASAP7_75t_R + PLACED ( 65024 15120 ) N ;
    - spare_c01_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 65348 15120 ) N ;
    - spare_c01_nor2_1 NOR2x1_ASAP7_75t_R + PLACED ( 65672 15120 ) N ;
    - spare_c01_inv_0 INVx1_ASAP7_75t_R + PLACED ( 65996 15120 ) N ;
    - spare_c01_inv_1 INVx1_ASAP7_75t_R + PLACED ( 66158 15120 ) N ;
    - spare_c01_ao22 AO22x1_ASAP7_75t_R + PLACED ( 66320 15120 ) N ;
    - spare_c01_xor2 XOR2x2_ASAP7_75t_R + PLACED ( 66860 15120 ) N ;
    - spare_c01_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 67454 15120 ) N ;
    - spare_c01_buf_1 BUFx4f_ASAP7_75t_R + PLACED ( 67886 15120 ) N ;
    - spare_c01_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 68318 15120 ) N ;
    - spare_c01_tielo TIELOx1_ASAP7_75t_R + PLACED ( 68480 15120 ) N ;
    - spare_ch1_dff_0 SDFHx1_ASAP7_75t_R + PLACED ( 38500 2160 ) N ;
    - spare_ch1_nand2_0 NAND2x1_ASAP7_75t_R + PLACED ( 38500 2430 ) FS ;
    - spare_ch1_nor2_0 NOR2x1_ASAP7_75t_R + PLACED ( 38500 2700 ) N ;
    - spare_ch1_inv_0 INVx1_ASAP7_75t_R + PLACED ( 38500 2970 ) FS ;
    - spare_ch1_ao22 AO22x1_ASAP7_75t_R + PLACED ( 38500 3240 ) N ;
    - spare_ch1_xor2 XOR2x2_ASAP7_75t_R + PLACED ( 38500 3510 ) FS ;
    - spare_ch1_buf_0 BUFx4f_ASAP7_75t_R + PLACED ( 38500 3780 ) N ;
    - spare_ch1_tiehi TIEHIx1_ASAP7_75t_R + PLACED ( 38500 4050 ) FS ;
    - spare_ch1_tielo TIELOx1_ASAP7_75t_R + PLACED ( 38500 4320 ) N ;
    - u_lookup/g1 AO32x1_ASAP7_75t_R + PLACED ( 6000 9990 ) FS ;
    - u_lookup/tag_q_reg\[3\] DFFHQNx1_ASAP7_75t_SL + PLACED ( 14000 20250 ) N ;
    - u_merge/g5 NAND2x1_ASAP7_75t_R + PLACED ( 40000 1080 ) N ;
    - u_merge/hold_0 BUFx4f_ASAP7_75t_R + PLACED ( 40500 8100 ) N ;
    - u_ctrl/g2 AO22x1_ASAP7_75t_R + PLACED ( 30000 24030 ) FS ;
    - u_wb/g9 INVx1_ASAP7_75t_R + PLACED ( 70000 24840 ) N ;
    - u_wb/g10 XOR2x2_ASAP7_75t_R + PLACED ( 50000 24030 ) FS ;
    - u_wb/g11 NOR2x1_ASAP7_75t_R + PLACED ( 76000 4050 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + PLACED ( 98000 2160 ) N ;
    - FILLER_0_1 DECAPx1_ASAP7_75t_R + SOURCE DIST + PLACED ( 95000 2430 ) FS ;
    - FILLER_0_2 FILLER_ASAP7_75t_R + SOURCE DIST + PLACED ( 97000 28890 ) FS ;
    - u_tie_hi TIEHIx1_ASAP7_75t_R + PLACED ( 99000 29160 ) N ;
END COMPONENTS
END DESIGN
