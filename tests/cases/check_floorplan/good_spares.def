VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113000 52000 ) ;
ROW ROW_0 core 1000 1000 N DO 2055 BY 1 STEP 54 0 ;
ROW ROW_184 core 1000 50680 N DO 2055 BY 1 STEP 54 0 ;
COMPONENTS 68 ;
    - u_hash_way0.u_macro fakeregfile_128x64 + FIXED ( 16000 17400 ) N ;
    - u_hash_way1.u_macro fakeregfile_128x64 + FIXED ( 24360 17400 ) FN ;
    - u_state_low.u_macro fakeregfile_128x64 + FIXED ( 48000 17400 ) N ;
    - u_state_high.u_macro fakeregfile_128x64 + FIXED ( 56360 17400 ) FN ;
    - u_bitmap_low.u_macro fakeregfile_128x64 + FIXED ( 80000 17400 ) N ;
    - u_bitmap_high.u_macro fakeregfile_128x64 + FIXED ( 88360 17400 ) FN ;
    - u_logic_0 LOGIC_ASAP7_75t_R + PLACED ( 1000 1000 ) N ;
    - u_logic_1 LOGIC_ASAP7_75t_R + PLACED ( 11800 1000 ) N ;
    - u_logic_2 LOGIC_ASAP7_75t_R + PLACED ( 22600 1000 ) N ;
    - u_logic_3 LOGIC_ASAP7_75t_R + PLACED ( 33400 1000 ) N ;
    - u_logic_4 LOGIC_ASAP7_75t_R + PLACED ( 44200 1000 ) N ;
    - u_logic_5 LOGIC_ASAP7_75t_R + PLACED ( 55000 1000 ) N ;
    - u_logic_6 LOGIC_ASAP7_75t_R + PLACED ( 65800 1000 ) N ;
    - u_logic_7 LOGIC_ASAP7_75t_R + PLACED ( 76600 1000 ) N ;
    - u_logic_8 LOGIC_ASAP7_75t_R + PLACED ( 87400 1000 ) N ;
    - u_logic_9 LOGIC_ASAP7_75t_R + PLACED ( 98200 1000 ) N ;
    - u_logic_10 LOGIC_ASAP7_75t_R + PLACED ( 1000 3700 ) N ;
    - u_logic_11 LOGIC_ASAP7_75t_R + PLACED ( 11800 3700 ) N ;
    - u_logic_12 LOGIC_ASAP7_75t_R + PLACED ( 22600 3700 ) N ;
    - u_logic_13 LOGIC_ASAP7_75t_R + PLACED ( 33400 3700 ) N ;
    - u_logic_14 LOGIC_ASAP7_75t_R + PLACED ( 44200 3700 ) N ;
    - u_logic_15 LOGIC_ASAP7_75t_R + PLACED ( 55000 3700 ) N ;
    - u_logic_16 LOGIC_ASAP7_75t_R + PLACED ( 65800 3700 ) N ;
    - u_logic_17 LOGIC_ASAP7_75t_R + PLACED ( 76600 3700 ) N ;
    - u_logic_18 LOGIC_ASAP7_75t_R + PLACED ( 87400 3700 ) N ;
    - u_logic_19 LOGIC_ASAP7_75t_R + PLACED ( 98200 3700 ) N ;
    - u_logic_20 LOGIC_ASAP7_75t_R + PLACED ( 1000 6400 ) N ;
    - u_logic_21 LOGIC_ASAP7_75t_R + PLACED ( 11800 6400 ) N ;
    - u_logic_22 LOGIC_ASAP7_75t_R + PLACED ( 22600 6400 ) N ;
    - u_logic_23 LOGIC_ASAP7_75t_R + PLACED ( 33400 6400 ) N ;
    - u_logic_24 LOGIC_ASAP7_75t_R + PLACED ( 44200 6400 ) N ;
    - u_logic_25 LOGIC_ASAP7_75t_R + PLACED ( 55000 6400 ) N ;
    - u_logic_26 LOGIC_ASAP7_75t_R + PLACED ( 65800 6400 ) N ;
    - u_logic_27 LOGIC_ASAP7_75t_R + PLACED ( 76600 6400 ) N ;
    - u_logic_28 LOGIC_ASAP7_75t_R + PLACED ( 87400 6400 ) N ;
    - u_logic_29 LOGIC_ASAP7_75t_R + PLACED ( 98200 6400 ) N ;
    - u_logic_30 LOGIC_ASAP7_75t_R + PLACED ( 1000 9100 ) N ;
    - u_logic_31 LOGIC_ASAP7_75t_R + PLACED ( 11800 9100 ) N ;
    - u_logic_32 LOGIC_ASAP7_75t_R + PLACED ( 22600 9100 ) N ;
    - u_logic_33 LOGIC_ASAP7_75t_R + PLACED ( 33400 9100 ) N ;
    - u_logic_34 LOGIC_ASAP7_75t_R + PLACED ( 44200 9100 ) N ;
    - u_logic_35 LOGIC_ASAP7_75t_R + PLACED ( 55000 9100 ) N ;
    - u_logic_36 LOGIC_ASAP7_75t_R + PLACED ( 65800 9100 ) N ;
    - u_logic_37 LOGIC_ASAP7_75t_R + PLACED ( 76600 9100 ) N ;
    - u_logic_38 LOGIC_ASAP7_75t_R + PLACED ( 87400 9100 ) N ;
    - u_logic_39 LOGIC_ASAP7_75t_R + PLACED ( 98200 9100 ) N ;
    - u_logic_40 LOGIC_ASAP7_75t_R + PLACED ( 1000 11800 ) N ;
    - u_logic_41 LOGIC_ASAP7_75t_R + PLACED ( 11800 11800 ) N ;
    - u_logic_42 LOGIC_ASAP7_75t_R + PLACED ( 22600 11800 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1000 14600 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 13000 14600 ) N ;
    - TAP_2 TAPCELL_ASAP7_75t_R + FIXED ( 25000 14600 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + FIXED ( 37000 14600 ) N ;
    - TAP_4 TAPCELL_ASAP7_75t_R + FIXED ( 49000 14600 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_R + FIXED ( 61000 14600 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_R + FIXED ( 73000 14600 ) N ;
    - TAP_7 TAPCELL_ASAP7_75t_R + FIXED ( 85000 14600 ) N ;
    - u_gate.u_cell ICGx1_ASAP7_75t_R + PLACED ( 60000 14600 ) N ;
    - u_stage.data_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 70000 14600 ) N ;
    - u_stage.data_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 70000 14600 ) N ;
    - u_stage.data_reg_2 SDFHx1_ASAP7_75t_R + PLACED ( 70000 14600 ) N ;
    - u_stage.valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 70000 14600 ) N ;
    - u_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 70000 14600 ) N ;
    - u_sync.data_out SDFHx1_ASAP7_75t_R + PLACED ( 70000 14600 ) N ;
    - u_scan_in_buffer BUFx2_ASAP7_75t_R + PLACED ( 24000 14600 ) N ;
    - spare_s_r0c0_tielo_1 TIELOx1_ASAP7_75t_R + FIXED ( 74000 14600 ) N ;
    - spare_s_r0c0_sdfh_1 SDFHx1_ASAP7_75t_R + FIXED ( 75620 14600 ) N ;
    - spare_s_r0c0_sdfh_2 SDFHx1_ASAP7_75t_R + FIXED ( 77240 14600 ) N ;
END COMPONENTS
PINS 9 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56500 42 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 42 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 51000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M5 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 51000 ) ;
END SPECIALNETS
NETS 15 ;
    - clk_core ( PIN clk_core ) ( u_gate.u_cell CLK ) ( u_stage.valid_reg CLK ) ( u_sync.first_stage CLK ) ( u_sync.data_out CLK ) ( spare_s_r0c0_sdfh_1 CLK ) ( spare_s_r0c0_sdfh_2 CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( u_gate.u_cell ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate.u_cell SE ) ( u_stage.data_reg_0 SE ) ( u_stage.data_reg_1 SE ) ( u_stage.data_reg_2 SE ) ( u_stage.valid_reg SE ) ( u_sync.first_stage SE ) ( u_sync.data_out SE ) + USE SIGNAL ;
    - gated_clock ( u_gate.u_cell GCLK ) ( u_stage.data_reg_0 CLK ) ( u_stage.data_reg_1 CLK ) ( u_stage.data_reg_2 CLK )
      + ROUTED M3 ( 2000 2000 ) ( 4000 * ) + USE SIGNAL ;
    - scan_in[0] ( u_scan_in_buffer A ) ( PIN scan_in[0] ) + USE SIGNAL ;
    - scan_in_buffered ( u_scan_in_buffer Y ) ( u_stage.data_reg_0 SI ) + USE SIGNAL ;
    - u_stage.data_reg_0_q ( u_stage.data_reg_0 QN ) ( u_stage.data_reg_1 SI ) + USE SIGNAL ;
    - u_stage.data_reg_1_q ( u_stage.data_reg_1 QN ) ( u_stage.data_reg_2 SI ) + USE SIGNAL ;
    - u_stage.data_reg_2_q ( u_stage.data_reg_2 QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - dec_valid ( u_stage.data_reg_0 D ) ( PIN dec_valid ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_stage.valid_reg SI ) + USE SIGNAL ;
    - u_stage.valid_reg_q ( u_stage.valid_reg QN ) ( u_sync.first_stage SI ) + USE SIGNAL ;
    - u_sync.first_stage_q ( u_sync.first_stage QN ) ( u_sync.data_out SI ) + USE SIGNAL ;
    - u_sync.data_out_q ( u_sync.data_out QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - spare_s_r0c0_tie ( spare_s_r0c0_tielo_1 L ) ( spare_s_r0c0_sdfh_1 D ) ( spare_s_r0c0_sdfh_1 SE ) ( spare_s_r0c0_sdfh_1 SI ) ( spare_s_r0c0_sdfh_2 D ) ( spare_s_r0c0_sdfh_2 SE ) ( spare_s_r0c0_sdfh_2 SI ) + USE SIGNAL ;
END NETS
END DESIGN
