VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 90000 20000 ) ;
COMPONENTS 70 ;
    - clkbuf_0 BUFx2_ASAP7_75t_R + PLACED ( 45000 5000 ) N ;
    - u_logic_0_0 LOGIC_ASAP7_75t_R + PLACED ( 4000 4000 ) N ;
    - u_logic_0_1 LOGIC_ASAP7_75t_R + PLACED ( 4000 10000 ) N ;
    - u_logic_0_2 LOGIC_ASAP7_75t_R + PLACED ( 4000 16000 ) N ;
    - u_logic_1_0 LOGIC_ASAP7_75t_R + PLACED ( 14000 4000 ) N ;
    - u_logic_1_1 LOGIC_ASAP7_75t_R + PLACED ( 14000 10000 ) N ;
    - u_logic_1_2 LOGIC_ASAP7_75t_R + PLACED ( 14000 16000 ) N ;
    - u_logic_2_0 LOGIC_ASAP7_75t_R + PLACED ( 24000 4000 ) N ;
    - u_logic_2_1 LOGIC_ASAP7_75t_R + PLACED ( 24000 10000 ) N ;
    - u_logic_2_2 LOGIC_ASAP7_75t_R + PLACED ( 24000 16000 ) N ;
    - u_logic_3_0 LOGIC_ASAP7_75t_R + PLACED ( 34000 4000 ) N ;
    - u_logic_3_1 LOGIC_ASAP7_75t_R + PLACED ( 34000 10000 ) N ;
    - u_logic_3_2 LOGIC_ASAP7_75t_R + PLACED ( 34000 16000 ) N ;
    - u_logic_4_0 LOGIC_ASAP7_75t_R + PLACED ( 44000 4000 ) N ;
    - u_logic_4_1 LOGIC_ASAP7_75t_R + PLACED ( 44000 10000 ) N ;
    - u_logic_4_2 LOGIC_ASAP7_75t_R + PLACED ( 44000 16000 ) N ;
    - u_logic_5_0 LOGIC_ASAP7_75t_R + PLACED ( 54000 4000 ) N ;
    - u_logic_5_1 LOGIC_ASAP7_75t_R + PLACED ( 54000 10000 ) N ;
    - u_logic_5_2 LOGIC_ASAP7_75t_R + PLACED ( 54000 16000 ) N ;
    - u_logic_6_0 LOGIC_ASAP7_75t_R + PLACED ( 64000 4000 ) N ;
    - u_logic_6_1 LOGIC_ASAP7_75t_R + PLACED ( 64000 10000 ) N ;
    - u_logic_6_2 LOGIC_ASAP7_75t_R + PLACED ( 64000 16000 ) N ;
    - u_logic_7_0 LOGIC_ASAP7_75t_R + PLACED ( 74000 4000 ) N ;
    - u_logic_7_1 LOGIC_ASAP7_75t_R + PLACED ( 74000 10000 ) N ;
    - u_logic_7_2 LOGIC_ASAP7_75t_R + PLACED ( 74000 16000 ) N ;
    - u_logic_8_0 LOGIC_ASAP7_75t_R + PLACED ( 84000 4000 ) N ;
    - u_logic_8_1 LOGIC_ASAP7_75t_R + PLACED ( 84000 10000 ) N ;
    - u_logic_8_2 LOGIC_ASAP7_75t_R + PLACED ( 84000 16000 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 2000 2000 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 89000 19500 ) N ;
    - spare_s_r0c0_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 19000 9730 ) N ;
    - spare_s_r0c0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 19216 9730 ) N ;
    - spare_s_r0c0_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 19594 9730 ) N ;
    - spare_s_r0c0_nand2_2 NAND2x1_ASAP7_75t_R + FIXED ( 20998 9730 ) N ;
    - spare_s_r0c0_nand2_3 NAND2x1_ASAP7_75t_R + FIXED ( 21376 9730 ) N ;
    - spare_s_r0c0_aoi22_1 AOI22x1_ASAP7_75t_R + FIXED ( 21754 9730 ) N ;
    - spare_s_r0c0_xor2_1 XOR2x1_ASAP7_75t_R + FIXED ( 22348 9730 ) N ;
    - spare_s_r0c0_inv_1 INVx2_ASAP7_75t_R + FIXED ( 23050 9730 ) N ;
    - spare_s_r0c0_tiehi_1 TIEHIx1_ASAP7_75t_R + FIXED ( 23320 9730 ) N ;
    - spare_s_r0c0_tielo_2 TIELOx1_ASAP7_75t_R + FIXED ( 19000 10000 ) FS ;
    - spare_s_r0c0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 19216 10000 ) FS ;
    - spare_s_r0c0_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 19594 10000 ) FS ;
    - spare_s_r0c0_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 20998 10000 ) FS ;
    - spare_s_r0c0_nor2_3 NOR2x1_ASAP7_75t_R + FIXED ( 21376 10000 ) FS ;
    - spare_s_r0c0_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 21754 10000 ) FS ;
    - spare_s_r0c0_buf_1 BUFx4f_ASAP7_75t_R + FIXED ( 22348 10000 ) FS ;
    - spare_s_r0c0_hb4_1 HB4xp67_ASAP7_75t_R + FIXED ( 22834 10000 ) FS ;
    - spare_s_r0c0_hb2_1 HB2xp67_ASAP7_75t_R + FIXED ( 23266 10000 ) FS ;
    - spare_s_r0c0_inv_2 INVx2_ASAP7_75t_R + FIXED ( 23590 10000 ) FS ;
    - spare_s_r0c0_tiehi_2 TIEHIx1_ASAP7_75t_R + FIXED ( 23860 10000 ) FS ;
    - spare_s_r0c1_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 64000 9730 ) N ;
    - spare_s_r0c1_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 64216 9730 ) N ;
    - spare_s_r0c1_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 64594 9730 ) N ;
    - spare_s_r0c1_nand2_2 NAND2x1_ASAP7_75t_R + FIXED ( 65998 9730 ) N ;
    - spare_s_r0c1_nand2_3 NAND2x1_ASAP7_75t_R + FIXED ( 66376 9730 ) N ;
    - spare_s_r0c1_aoi22_1 AOI22x1_ASAP7_75t_R + FIXED ( 66754 9730 ) N ;
    - spare_s_r0c1_xor2_1 XOR2x1_ASAP7_75t_R + FIXED ( 67348 9730 ) N ;
    - spare_s_r0c1_inv_1 INVx2_ASAP7_75t_R + FIXED ( 68050 9730 ) N ;
    - spare_s_r0c1_tiehi_1 TIEHIx1_ASAP7_75t_R + FIXED ( 68320 9730 ) N ;
    - spare_s_r0c1_tielo_2 TIELOx1_ASAP7_75t_R + FIXED ( 64000 10000 ) FS ;
    - spare_s_r0c1_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 64216 10000 ) FS ;
    - spare_s_r0c1_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 64594 10000 ) FS ;
    - spare_s_r0c1_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 65998 10000 ) FS ;
    - spare_s_r0c1_nor2_3 NOR2x1_ASAP7_75t_R + FIXED ( 66376 10000 ) FS ;
    - spare_s_r0c1_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 66754 10000 ) FS ;
    - spare_s_r0c1_buf_1 BUFx4f_ASAP7_75t_R + FIXED ( 67348 10000 ) FS ;
    - spare_s_r0c1_hb4_1 HB4xp67_ASAP7_75t_R + FIXED ( 67834 10000 ) FS ;
    - spare_s_r0c1_hb2_1 HB2xp67_ASAP7_75t_R + FIXED ( 68266 10000 ) FS ;
    - spare_s_r0c1_inv_2 INVx2_ASAP7_75t_R + FIXED ( 68590 10000 ) FS ;
    - spare_s_r0c1_tiehi_2 TIEHIx1_ASAP7_75t_R + FIXED ( 68860 10000 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 45000 42 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 14000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80000 42 ) N ;
END PINS
NETS 8 ;
    - in_a ( PIN in_a ) ( u_logic_0_0 A ) ( u_logic_0_1 A ) ( u_logic_0_2 A ) ( u_logic_1_0 A ) ( u_logic_1_1 A ) ( u_logic_1_2 A ) ( u_logic_2_0 A ) ( u_logic_2_1 A ) ( u_logic_2_2 A ) ( u_logic_3_0 A ) ( u_logic_3_1 A ) ( u_logic_3_2 A ) ( u_logic_4_0 A ) ( u_logic_4_1 A ) ( u_logic_4_2 A ) ( u_logic_5_0 A ) ( u_logic_5_1 A ) ( u_logic_5_2 A ) ( u_logic_6_0 A ) ( u_logic_6_1 A ) ( u_logic_6_2 A ) ( u_logic_7_0 A ) ( u_logic_7_1 A ) ( u_logic_7_2 A ) ( u_logic_8_0 A ) ( u_logic_8_1 A ) ( u_logic_8_2 A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_logic_0_0 B ) ( u_logic_0_1 B ) ( u_logic_0_2 B ) ( u_logic_1_0 B ) ( u_logic_1_1 B ) ( u_logic_1_2 B ) ( u_logic_2_0 B ) ( u_logic_2_1 B ) ( u_logic_2_2 B ) ( u_logic_3_0 B ) ( u_logic_3_1 B ) ( u_logic_3_2 B ) ( u_logic_4_0 B ) ( u_logic_4_1 B ) ( u_logic_4_2 B ) ( u_logic_5_0 B ) ( u_logic_5_1 B ) ( u_logic_5_2 B ) ( u_logic_6_0 B ) ( u_logic_6_1 B ) ( u_logic_6_2 B ) ( u_logic_7_0 B ) ( u_logic_7_1 B ) ( u_logic_7_2 B ) ( u_logic_8_0 B ) ( u_logic_8_1 B ) ( u_logic_8_2 B ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) + USE SIGNAL ;
    - clknet_0 ( clkbuf_0 Y ) ( spare_s_r0c0_sdfh_1 CLK ) ( spare_s_r0c0_sdfh_2 CLK ) ( spare_s_r0c1_sdfh_1 CLK ) ( spare_s_r0c1_sdfh_2 CLK ) + USE SIGNAL ;
    - spare_s_r0c0_tie ( spare_s_r0c0_tielo_1 L ) ( spare_s_r0c0_nand2_1 A ) ( spare_s_r0c0_nand2_1 B ) ( spare_s_r0c0_sdfh_1 D ) ( spare_s_r0c0_sdfh_1 SE ) ( spare_s_r0c0_nand2_2 A ) ( spare_s_r0c0_nand2_2 B ) ( spare_s_r0c0_nand2_3 A ) ( spare_s_r0c0_nand2_3 B ) ( spare_s_r0c0_aoi22_1 A1 ) ( spare_s_r0c0_aoi22_1 A2 ) ( spare_s_r0c0_aoi22_1 B1 ) ( spare_s_r0c0_aoi22_1 B2 ) ( spare_s_r0c0_xor2_1 A ) ( spare_s_r0c0_xor2_1 B ) ( spare_s_r0c0_inv_1 A ) ( spare_s_r0c0_nor2_1 A ) ( spare_s_r0c0_nor2_1 B ) ( spare_s_r0c0_sdfh_2 D ) ( spare_s_r0c0_sdfh_2 SE ) ( spare_s_r0c0_sdfh_2 SI ) ( spare_s_r0c0_nor2_2 A ) ( spare_s_r0c0_nor2_2 B ) ( spare_s_r0c0_nor2_3 A ) ( spare_s_r0c0_nor2_3 B ) ( spare_s_r0c0_oai22_1 A1 ) ( spare_s_r0c0_oai22_1 A2 ) ( spare_s_r0c0_oai22_1 B1 ) ( spare_s_r0c0_oai22_1 B2 ) ( spare_s_r0c0_buf_1 A ) ( spare_s_r0c0_hb4_1 A ) ( spare_s_r0c0_hb2_1 A ) ( spare_s_r0c0_inv_2 A ) + USE SIGNAL ;
    - spare_s_r0c1_tie ( spare_s_r0c1_tielo_1 L ) ( spare_s_r0c1_nand2_1 A ) ( spare_s_r0c1_nand2_1 B ) ( spare_s_r0c1_sdfh_1 D ) ( spare_s_r0c1_sdfh_1 SE ) ( spare_s_r0c1_sdfh_1 SI ) ( spare_s_r0c1_nand2_2 A ) ( spare_s_r0c1_nand2_2 B ) ( spare_s_r0c1_nand2_3 A ) ( spare_s_r0c1_nand2_3 B ) ( spare_s_r0c1_aoi22_1 A1 ) ( spare_s_r0c1_aoi22_1 A2 ) ( spare_s_r0c1_aoi22_1 B1 ) ( spare_s_r0c1_aoi22_1 B2 ) ( spare_s_r0c1_xor2_1 A ) ( spare_s_r0c1_xor2_1 B ) ( spare_s_r0c1_inv_1 A ) ( spare_s_r0c1_nor2_1 A ) ( spare_s_r0c1_nor2_1 B ) ( spare_s_r0c1_sdfh_2 D ) ( spare_s_r0c1_sdfh_2 SE ) ( spare_s_r0c1_sdfh_2 SI ) ( spare_s_r0c1_nor2_2 A ) ( spare_s_r0c1_nor2_2 B ) ( spare_s_r0c1_nor2_3 A ) ( spare_s_r0c1_nor2_3 B ) ( spare_s_r0c1_oai22_1 A1 ) ( spare_s_r0c1_oai22_1 A2 ) ( spare_s_r0c1_oai22_1 B1 ) ( spare_s_r0c1_oai22_1 B2 ) ( spare_s_r0c1_buf_1 A ) ( spare_s_r0c1_hb4_1 A ) ( spare_s_r0c1_hb2_1 A ) ( spare_s_r0c1_inv_2 A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( spare_s_r0c0_sdfh_1 SI ) + USE SIGNAL ;
    - scan_out[0] ( spare_s_r0c0_sdfh_1 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
