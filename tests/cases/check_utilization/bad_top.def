VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pds ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 230000 180000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 300 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_slice0 pds_slice + PLACED ( 6000 124000 ) N ;
    - u_slice1 pds_slice + PLACED ( 121000 124000 ) N ;
    - u_slice2 pds_slice + PLACED ( 6000 6000 ) FS ;
    - u_slice3 pds_slice + PLACED ( 121000 6000 ) FS ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
