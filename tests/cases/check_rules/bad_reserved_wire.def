VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19800 9900 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 300 BY 1 STEP 54 0 ;
TRACKS X 16 DO 310 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 155 STEP 64 LAYER M7 ;
TRACKS X 60 DO 410 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 155 STEP 64 LAYER M6 ;
TRACKS X 12 DO 410 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 206 STEP 48 LAYER M5 ;
TRACKS X 45 DO 550 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 206 STEP 48 LAYER M4 ;
COMPONENTS 11 ;
    - root_clk_core BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_clk_core_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_clk_core_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - root_clk_mac BUFx2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
    - flop_clk_mac_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
    - flop_clk_mac_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
    - root_clk_reg BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_clk_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
    - flop_clk_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
    - logic_0 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
    - logic_1 BUFx2_ASAP7_75t_R + PLACED ( 15120 1080 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1080 0 ) N ;
    - clk_mac + NET clk_mac + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1080 0 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1080 0 ) N ;
END PINS
NETS 7 ;
    - clk_core ( PIN clk_core ) ( root_clk_core A ) + USE CLOCK
      + ROUTED M7 ( 1104 0 ) ( * 1232 )
      NEW M6 ( 1104 1232 ) ( 2208 * )
      NEW M6 ( 2208 1232 ) VIA56
      NEW M5 ( 2208 1232 ) VIA45
      NEW M4 ( 2208 1232 ) VIA34
      NEW M3 ( 2208 1232 ) VIA23
      NEW M2 ( 2208 1232 ) VIA12 ;
    - clk_core_leaf ( root_clk_core Y ) ( flop_clk_core_0 CLK ) ( flop_clk_core_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 2300 1215 ) ( 5000 * ) ;
    - clk_mac ( PIN clk_mac ) ( root_clk_mac A ) + USE CLOCK
      + ROUTED M7 ( 1168 0 ) ( * 1232 )
      NEW M6 ( 1168 1232 ) ( 2208 * )
      NEW M6 ( 2208 1232 ) VIA56
      NEW M5 ( 2208 1232 ) VIA45
      NEW M4 ( 2208 1232 ) VIA34
      NEW M3 ( 2208 1232 ) VIA23
      NEW M2 ( 2208 1232 ) VIA12 ;
    - clk_mac_leaf ( root_clk_mac Y ) ( flop_clk_mac_0 CLK ) ( flop_clk_mac_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 2300 1755 ) ( 5000 * ) ;
    - clk_reg ( PIN clk_reg ) ( root_clk_reg A ) + USE CLOCK
      + ROUTED M7 ( 1232 0 ) ( * 1232 )
      NEW M6 ( 1232 1232 ) ( 2208 * )
      NEW M6 ( 2208 1232 ) VIA56
      NEW M5 ( 2208 1232 ) VIA45
      NEW M4 ( 2208 1232 ) VIA34
      NEW M3 ( 2208 1232 ) VIA23
      NEW M2 ( 2208 1232 ) VIA12 ;
    - clk_reg_leaf ( root_clk_reg Y ) ( flop_clk_reg_0 CLK ) ( flop_clk_reg_1 CLK ) + USE CLOCK
      + ROUTED M2 ( 2300 2295 ) ( 5000 * ) ;
    - data ( logic_0 Y ) ( logic_1 A ) + USE SIGNAL
      + ROUTED M6 ( 8200 336 ) ( 15200 * ) ;
END NETS
END DESIGN
