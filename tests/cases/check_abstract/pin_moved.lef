VERSION 5.8 ;
MACRO pds_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.0 BY 5.0 ;
  PIN in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  1.0 0.0 1.024 0.27 ;
    END
  END in_valid
  PIN dec_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.144 0.0 2.168 0.27 ;
    END
  END dec_valid
  OBS
      LAYER M4 ;
        RECT  0.0 0.5 10.0 5.0 ;
      LAYER M5 ;
        RECT  3.0 0.0 3.024 0.4 ;
      LAYER RVTN ;
        RECT  0.5 0.5 4.0 1.0 ;
  END
END pds_slice
END LIBRARY
