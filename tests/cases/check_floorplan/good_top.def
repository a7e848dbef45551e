VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 171000 107000 ) ;
ROW ROW_0 core 1000 1000 N DO 3129 BY 1 STEP 54 0 ;
ROW ROW_387 core 1000 105490 FS DO 3129 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - u_slice0 pds_slice + FIXED ( 6000 6000 ) FS ;
    - u_slice1 pds_slice + FIXED ( 91500 6000 ) FS ;
    - u_slice2 pds_slice + FIXED ( 6000 76000 ) N ;
    - u_slice3 pds_slice + FIXED ( 91500 76000 ) N ;
    - u_ack_low.u_macro fakeregfile_128x64 + FIXED ( 60000 40400 ) N ;
    - u_ack_high.u_macro fakeregfile_128x64 + FIXED ( 68360 40400 ) FN ;
    - u_close.u_macro fakeregfile_128x64 + FIXED ( 100000 40400 ) N ;
    - u_regs.count_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 35000 ) N ;
    - u_reg_port.u_request_sync.first_stage SDFHx1_ASAP7_75t_R + PLACED ( 40000 35000 ) N ;
    - u_reg_port.u_request_sync.data_out SDFHx1_ASAP7_75t_R + PLACED ( 40000 35000 ) N ;
    - u_payload.stage_one_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 40000 35000 ) N ;
    - u_reg_port.request_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 35000 ) N ;
END COMPONENTS
PINS 35 ;
    - hdr_valid + NET hdr_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 50000 ) N ;
    - pld_in[0] + NET pld_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 52000 ) N ;
    - clk_mac + NET clk_mac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 54000 ) N ;
    - dec_valid + NET dec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 170958 50000 ) N ;
    - pld_out[0] + NET pld_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -42 ) ( 12 42 )
        + FIXED ( 170958 52000 ) N ;
    - evt_valid + NET evt_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 80000 106958 ) N ;
    - ack_ready + NET ack_ready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 82000 106958 ) N ;
    - cls_valid + NET cls_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 84000 106958 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 85500 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 88000 42 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 90000 42 ) N ;
    - rst_core_n + NET rst_core_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 92000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 94000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 140000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 21000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 141000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 22000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 142000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 23000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 143000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 24000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 144000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 25000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 145000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 26000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 146000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 27000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 147000 42 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 28000 42 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 148000 42 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 29000 42 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 149000 42 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 30000 42 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 150000 42 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 106000 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M9 120 + SHAPE STRIPE ( 3000 1000 ) ( 3000 106000 ) ;
END SPECIALNETS
NETS 28 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( u_slice0 scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( u_slice0 scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( u_slice1 scan_out[0] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( u_slice1 scan_out[1] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( u_slice2 scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( u_slice2 scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( u_slice3 scan_out[0] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( u_slice3 scan_out[1] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - clk_core ( PIN clk_core ) ( u_slice0 clk_core ) ( u_slice1 clk_core ) ( u_slice2 clk_core ) ( u_slice3 clk_core ) ( u_regs.count_reg_0 CLK ) ( u_reg_port.u_request_sync.first_stage CLK ) ( u_reg_port.u_request_sync.data_out CLK ) + USE SIGNAL ;
    - clk_mac ( PIN clk_mac ) ( u_payload.stage_one_reg_0 CLK ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( u_reg_port.request_reg CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_regs.count_reg_0 SE ) ( u_reg_port.u_request_sync.first_stage SE ) ( u_reg_port.u_request_sync.data_out SE ) ( u_payload.stage_one_reg_0 SE ) ( u_reg_port.request_reg SE ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_regs.count_reg_0 SI ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_payload.stage_one_reg_0 SI ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_reg_port.request_reg SI ) + USE SIGNAL ;
    - u_regs.count_reg_0_q ( u_regs.count_reg_0 QN ) ( u_reg_port.u_request_sync.first_stage SI ) + USE SIGNAL ;
    - u_reg_port.u_request_sync.first_stage_q ( u_reg_port.u_request_sync.first_stage QN ) ( u_reg_port.u_request_sync.data_out SI ) + USE SIGNAL ;
    - u_reg_port.u_request_sync.data_out_q ( u_reg_port.u_request_sync.data_out QN ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - u_payload.stage_one_reg_0_q ( u_payload.stage_one_reg_0 QN ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - u_reg_port.request_reg_q ( u_reg_port.request_reg QN ) ( PIN scan_out[10] ) + USE SIGNAL ;
END NETS
END DESIGN
