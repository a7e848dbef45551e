VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 19800 4320 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 300 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 52 ;
    - flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1080 ) N ;
    - flop_2 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
    - flop_3 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1080 ) N ;
    - flop_4 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
    - flop_5 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1080 ) N ;
    - flop_6 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
    - flop_7 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1080 ) N ;
    - flop_8 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
    - flop_9 SDFHx1_ASAP7_75t_R + PLACED ( 13230 1080 ) N ;
    - flop_10 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1080 ) N ;
    - flop_11 SDFHx1_ASAP7_75t_R + PLACED ( 15930 1080 ) N ;
    - flop_12 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1350 ) N ;
    - flop_13 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1350 ) N ;
    - flop_14 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1350 ) N ;
    - flop_15 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1350 ) N ;
    - flop_16 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1350 ) N ;
    - flop_17 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1350 ) N ;
    - flop_18 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1350 ) N ;
    - flop_19 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1350 ) N ;
    - flop_20 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
    - flop_21 SDFHx1_ASAP7_75t_R + PLACED ( 13230 1350 ) N ;
    - flop_22 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1350 ) N ;
    - flop_23 SDFHx1_ASAP7_75t_R + PLACED ( 15930 1350 ) N ;
    - flop_24 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1620 ) N ;
    - flop_25 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1620 ) N ;
    - flop_26 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
    - flop_27 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1620 ) N ;
    - flop_28 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
    - flop_29 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1620 ) N ;
    - flop_30 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
    - flop_31 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1620 ) N ;
    - flop_32 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
    - flop_33 SDFHx1_ASAP7_75t_R + PLACED ( 13230 1620 ) N ;
    - flop_34 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1620 ) N ;
    - flop_35 SDFHx1_ASAP7_75t_R + PLACED ( 15930 1620 ) N ;
    - flop_36 SDFHx1_ASAP7_75t_R + PLACED ( 1080 1890 ) N ;
    - flop_37 SDFHx1_ASAP7_75t_R + PLACED ( 2430 1890 ) N ;
    - flop_38 SDFHx1_ASAP7_75t_R + PLACED ( 3780 1890 ) N ;
    - flop_39 SDFHx1_ASAP7_75t_R + PLACED ( 5130 1890 ) N ;
    - flop_40 SDFHx1_ASAP7_75t_R + PLACED ( 6480 1890 ) N ;
    - flop_41 SDFHx1_ASAP7_75t_R + PLACED ( 7830 1890 ) N ;
    - flop_42 SDFHx1_ASAP7_75t_R + PLACED ( 9180 1890 ) N ;
    - flop_43 SDFHx1_ASAP7_75t_R + PLACED ( 10530 1890 ) N ;
    - flop_44 SDFHx1_ASAP7_75t_R + PLACED ( 11880 1890 ) N ;
    - flop_45 SDFHx1_ASAP7_75t_R + PLACED ( 13230 1890 ) N ;
    - flop_46 SDFHx1_ASAP7_75t_R + PLACED ( 14580 1890 ) N ;
    - flop_47 SDFHx1_ASAP7_75t_R + PLACED ( 15930 1890 ) N ;
    - flop_48 SDFHx1_ASAP7_75t_R + PLACED ( 1080 2160 ) N ;
    - flop_49 SDFHx1_ASAP7_75t_R + PLACED ( 2430 2160 ) N ;
    - tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 17172 1080 ) N ;
    - spare_s_r0c0_sdfh_1 SDFHx1_ASAP7_75t_R + PLACED ( 17442 1080 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
