VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 40000 ) ;
COMPONENTS 69 ;
    - u_slice0 pds_slice + FIXED ( 80000 25000 ) N ;
    - u_logic_0_0 LOGIC_ASAP7_75t_R + PLACED ( 4000 4000 ) N ;
    - u_logic_0_1 LOGIC_ASAP7_75t_R + PLACED ( 4000 12000 ) N ;
    - u_logic_0_2 LOGIC_ASAP7_75t_R + PLACED ( 4000 20000 ) N ;
    - u_logic_0_3 LOGIC_ASAP7_75t_R + PLACED ( 4000 28000 ) N ;
    - u_logic_1_0 LOGIC_ASAP7_75t_R + PLACED ( 14000 4000 ) N ;
    - u_logic_1_1 LOGIC_ASAP7_75t_R + PLACED ( 14000 12000 ) N ;
    - u_logic_1_2 LOGIC_ASAP7_75t_R + PLACED ( 14000 20000 ) N ;
    - u_logic_1_3 LOGIC_ASAP7_75t_R + PLACED ( 14000 28000 ) N ;
    - u_logic_2_0 LOGIC_ASAP7_75t_R + PLACED ( 24000 4000 ) N ;
    - u_logic_2_1 LOGIC_ASAP7_75t_R + PLACED ( 24000 12000 ) N ;
    - u_logic_2_2 LOGIC_ASAP7_75t_R + PLACED ( 24000 20000 ) N ;
    - u_logic_2_3 LOGIC_ASAP7_75t_R + PLACED ( 24000 28000 ) N ;
    - u_logic_3_0 LOGIC_ASAP7_75t_R + PLACED ( 34000 4000 ) N ;
    - u_logic_3_1 LOGIC_ASAP7_75t_R + PLACED ( 34000 12000 ) N ;
    - u_logic_3_2 LOGIC_ASAP7_75t_R + PLACED ( 34000 20000 ) N ;
    - u_logic_3_3 LOGIC_ASAP7_75t_R + PLACED ( 34000 28000 ) N ;
    - u_logic_4_0 LOGIC_ASAP7_75t_R + PLACED ( 44000 4000 ) N ;
    - u_logic_4_1 LOGIC_ASAP7_75t_R + PLACED ( 44000 12000 ) N ;
    - u_logic_4_2 LOGIC_ASAP7_75t_R + PLACED ( 44000 20000 ) N ;
    - u_logic_4_3 LOGIC_ASAP7_75t_R + PLACED ( 44000 28000 ) N ;
    - u_logic_5_0 LOGIC_ASAP7_75t_R + PLACED ( 54000 4000 ) N ;
    - u_logic_5_1 LOGIC_ASAP7_75t_R + PLACED ( 54000 12000 ) N ;
    - u_logic_5_2 LOGIC_ASAP7_75t_R + PLACED ( 54000 20000 ) N ;
    - u_logic_5_3 LOGIC_ASAP7_75t_R + PLACED ( 54000 28000 ) N ;
    - u_logic_6_0 LOGIC_ASAP7_75t_R + PLACED ( 64000 4000 ) N ;
    - u_logic_6_1 LOGIC_ASAP7_75t_R + PLACED ( 64000 12000 ) N ;
    - u_logic_6_2 LOGIC_ASAP7_75t_R + PLACED ( 64000 20000 ) N ;
    - u_logic_6_3 LOGIC_ASAP7_75t_R + PLACED ( 64000 28000 ) N ;
    - spare_t_r0c0_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 14000 15730 ) N ;
    - spare_t_r0c0_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 14216 15730 ) N ;
    - spare_t_r0c0_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 14594 15730 ) N ;
    - spare_t_r0c0_nand2_2 NAND2x1_ASAP7_75t_R + FIXED ( 15998 15730 ) N ;
    - spare_t_r0c0_nand2_3 NAND2x1_ASAP7_75t_R + FIXED ( 16376 15730 ) N ;
    - spare_t_r0c0_aoi22_1 AOI22x1_ASAP7_75t_R + FIXED ( 16754 15730 ) N ;
    - spare_t_r0c0_xor2_1 XOR2x1_ASAP7_75t_R + FIXED ( 17348 15730 ) N ;
    - spare_t_r0c0_inv_1 INVx2_ASAP7_75t_R + FIXED ( 18050 15730 ) N ;
    - spare_t_r0c0_tiehi_1 TIEHIx1_ASAP7_75t_R + FIXED ( 18320 15730 ) N ;
    - spare_t_r0c0_tielo_2 TIELOx1_ASAP7_75t_R + FIXED ( 14000 16000 ) FS ;
    - spare_t_r0c0_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 14216 16000 ) FS ;
    - spare_t_r0c0_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 14594 16000 ) FS ;
    - spare_t_r0c0_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 15998 16000 ) FS ;
    - spare_t_r0c0_nor2_3 NOR2x1_ASAP7_75t_R + FIXED ( 16376 16000 ) FS ;
    - spare_t_r0c0_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 16754 16000 ) FS ;
    - spare_t_r0c0_buf_1 BUFx4f_ASAP7_75t_R + FIXED ( 17348 16000 ) FS ;
    - spare_t_r0c0_hb4_1 HB4xp67_ASAP7_75t_R + FIXED ( 17834 16000 ) FS ;
    - spare_t_r0c0_hb2_1 HB2xp67_ASAP7_75t_R + FIXED ( 18266 16000 ) FS ;
    - spare_t_r0c0_inv_2 INVx2_ASAP7_75t_R + FIXED ( 18590 16000 ) FS ;
    - spare_t_r0c0_tiehi_2 TIEHIx1_ASAP7_75t_R + FIXED ( 18860 16000 ) FS ;
    - spare_t_r0c1_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 54000 15730 ) N ;
    - spare_t_r0c1_nand2_1 NAND2x1_ASAP7_75t_R + FIXED ( 54216 15730 ) N ;
    - spare_t_r0c1_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 54594 15730 ) N ;
    - spare_t_r0c1_nand2_2 NAND2x1_ASAP7_75t_R + FIXED ( 55998 15730 ) N ;
    - spare_t_r0c1_nand2_3 NAND2x1_ASAP7_75t_R + FIXED ( 56376 15730 ) N ;
    - spare_t_r0c1_aoi22_1 AOI22x1_ASAP7_75t_R + FIXED ( 56754 15730 ) N ;
    - spare_t_r0c1_xor2_1 XOR2x1_ASAP7_75t_R + FIXED ( 57348 15730 ) N ;
    - spare_t_r0c1_inv_1 INVx2_ASAP7_75t_R + FIXED ( 58050 15730 ) N ;
    - spare_t_r0c1_tiehi_1 TIEHIx1_ASAP7_75t_R + FIXED ( 58320 15730 ) N ;
    - spare_t_r0c1_tielo_2 TIELOx1_ASAP7_75t_R + FIXED ( 54000 16000 ) FS ;
    - spare_t_r0c1_nor2_1 NOR2x1_ASAP7_75t_R + FIXED ( 54216 16000 ) FS ;
    - spare_t_r0c1_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 54594 16000 ) FS ;
    - spare_t_r0c1_nor2_2 NOR2x1_ASAP7_75t_R + FIXED ( 55998 16000 ) FS ;
    - spare_t_r0c1_nor2_3 NOR2x1_ASAP7_75t_R + FIXED ( 56376 16000 ) FS ;
    - spare_t_r0c1_oai22_1 OAI22x1_ASAP7_75t_R + FIXED ( 56754 16000 ) FS ;
    - spare_t_r0c1_buf_1 BUFx4f_ASAP7_75t_R + FIXED ( 57348 16000 ) FS ;
    - spare_t_r0c1_hb4_1 HB4xp67_ASAP7_75t_R + FIXED ( 57834 16000 ) FS ;
    - spare_t_r0c1_hb2_1 HB2xp67_ASAP7_75t_R + FIXED ( 58266 16000 ) FS ;
    - spare_t_r0c1_inv_2 INVx2_ASAP7_75t_R + FIXED ( 58590 16000 ) FS ;
    - spare_t_r0c1_tiehi_2 TIEHIx1_ASAP7_75t_R + FIXED ( 58860 16000 ) FS ;
END COMPONENTS
PINS 4 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 60000 42 ) N ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 10000 42 ) N ;
    - in_b + NET in_b + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 12000 42 ) N ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_slice0 clk_core ) ( spare_t_r0c0_sdfh_1 CLK ) ( spare_t_r0c0_sdfh_2 CLK ) ( spare_t_r0c1_sdfh_1 CLK ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( spare_t_r0c1_sdfh_2 CLK ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_logic_0_0 A ) ( u_logic_0_1 A ) ( u_logic_0_2 A ) ( u_logic_0_3 A ) ( u_logic_1_0 A ) ( u_logic_1_1 A ) ( u_logic_1_2 A ) ( u_logic_1_3 A ) ( u_logic_2_0 A ) ( u_logic_2_1 A ) ( u_logic_2_2 A ) ( u_logic_2_3 A ) ( u_logic_3_0 A ) ( u_logic_3_1 A ) ( u_logic_3_2 A ) ( u_logic_3_3 A ) ( u_logic_4_0 A ) ( u_logic_4_1 A ) ( u_logic_4_2 A ) ( u_logic_4_3 A ) ( u_logic_5_0 A ) ( u_logic_5_1 A ) ( u_logic_5_2 A ) ( u_logic_5_3 A ) ( u_logic_6_0 A ) ( u_logic_6_1 A ) ( u_logic_6_2 A ) ( u_logic_6_3 A ) + USE SIGNAL ;
    - in_b ( PIN in_b ) ( u_logic_0_0 B ) ( u_logic_0_1 B ) ( u_logic_0_2 B ) ( u_logic_0_3 B ) ( u_logic_1_0 B ) ( u_logic_1_1 B ) ( u_logic_1_2 B ) ( u_logic_1_3 B ) ( u_logic_2_0 B ) ( u_logic_2_1 B ) ( u_logic_2_2 B ) ( u_logic_2_3 B ) ( u_logic_3_0 B ) ( u_logic_3_1 B ) ( u_logic_3_2 B ) ( u_logic_3_3 B ) ( u_logic_4_0 B ) ( u_logic_4_1 B ) ( u_logic_4_2 B ) ( u_logic_4_3 B ) ( u_logic_5_0 B ) ( u_logic_5_1 B ) ( u_logic_5_2 B ) ( u_logic_5_3 B ) ( u_logic_6_0 B ) ( u_logic_6_1 B ) ( u_logic_6_2 B ) ( u_logic_6_3 B ) + USE SIGNAL ;
    - spare_t_r0c0_tie ( spare_t_r0c0_tielo_1 L ) ( spare_t_r0c0_nand2_1 A ) ( spare_t_r0c0_nand2_1 B ) ( spare_t_r0c0_sdfh_1 D ) ( spare_t_r0c0_sdfh_1 SE ) ( spare_t_r0c0_sdfh_1 SI ) ( spare_t_r0c0_nand2_2 A ) ( spare_t_r0c0_nand2_2 B ) ( spare_t_r0c0_nand2_3 A ) ( spare_t_r0c0_nand2_3 B ) ( spare_t_r0c0_aoi22_1 A1 ) ( spare_t_r0c0_aoi22_1 A2 ) ( spare_t_r0c0_aoi22_1 B1 ) ( spare_t_r0c0_aoi22_1 B2 ) ( spare_t_r0c0_xor2_1 A ) ( spare_t_r0c0_xor2_1 B ) ( spare_t_r0c0_inv_1 A ) ( spare_t_r0c0_nor2_1 A ) ( spare_t_r0c0_nor2_1 B ) ( spare_t_r0c0_sdfh_2 D ) ( spare_t_r0c0_sdfh_2 SE ) ( spare_t_r0c0_sdfh_2 SI ) ( spare_t_r0c0_nor2_2 A ) ( spare_t_r0c0_nor2_2 B ) ( spare_t_r0c0_nor2_3 A ) ( spare_t_r0c0_nor2_3 B ) ( spare_t_r0c0_oai22_1 A1 ) ( spare_t_r0c0_oai22_1 A2 ) ( spare_t_r0c0_oai22_1 B1 ) ( spare_t_r0c0_oai22_1 B2 ) ( spare_t_r0c0_buf_1 A ) ( spare_t_r0c0_hb4_1 A ) ( spare_t_r0c0_hb2_1 A ) ( spare_t_r0c0_inv_2 A ) + USE SIGNAL ;
    - spare_t_r0c1_tie ( spare_t_r0c1_tielo_1 L ) ( spare_t_r0c1_nand2_1 A ) ( spare_t_r0c1_nand2_1 B ) ( spare_t_r0c1_sdfh_1 D ) ( spare_t_r0c1_sdfh_1 SE ) ( spare_t_r0c1_sdfh_1 SI ) ( spare_t_r0c1_nand2_2 A ) ( spare_t_r0c1_nand2_2 B ) ( spare_t_r0c1_nand2_3 A ) ( spare_t_r0c1_nand2_3 B ) ( spare_t_r0c1_aoi22_1 A1 ) ( spare_t_r0c1_aoi22_1 A2 ) ( spare_t_r0c1_aoi22_1 B1 ) ( spare_t_r0c1_aoi22_1 B2 ) ( spare_t_r0c1_xor2_1 A ) ( spare_t_r0c1_xor2_1 B ) ( spare_t_r0c1_inv_1 A ) ( spare_t_r0c1_nor2_1 A ) ( spare_t_r0c1_nor2_1 B ) ( spare_t_r0c1_sdfh_2 D ) ( spare_t_r0c1_sdfh_2 SE ) ( spare_t_r0c1_sdfh_2 SI ) ( spare_t_r0c1_nor2_2 A ) ( spare_t_r0c1_nor2_2 B ) ( spare_t_r0c1_nor2_3 A ) ( spare_t_r0c1_nor2_3 B ) ( spare_t_r0c1_oai22_1 A1 ) ( spare_t_r0c1_oai22_1 A2 ) ( spare_t_r0c1_oai22_1 B1 ) ( spare_t_r0c1_oai22_1 B2 ) ( spare_t_r0c1_buf_1 A ) ( spare_t_r0c1_hb4_1 A ) ( spare_t_r0c1_hb2_1 A ) ( spare_t_r0c1_inv_2 A ) + USE SIGNAL ;
END NETS
END DESIGN
