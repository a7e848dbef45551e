VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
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
COMPONENTS 6 ;
    - root_clk_core BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - flop_clk_core_0 SDFHx1_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - flop_clk_core_1 SDFHx1_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - logic_0 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) N ;
    - logic_1 SDFHx1_ASAP7_75t_R + PLACED ( 4050 1350 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 1080 0 ) N ;
END PINS
NETS 3 ;
    - clk_core ( PIN clk_core ) ( root_clk_core A ) + USE CLOCK ;
    - clk_core_leaf ( root_clk_core Y ) ( flop_clk_core_0 CLK ) ( flop_clk_core_1 CLK ) + USE CLOCK ;
    - data ( logic_0 Y ) ( logic_1 D ) + USE SIGNAL ;
END NETS
END DESIGN
