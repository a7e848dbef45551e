VERSION 5.8 ;
MACRO pds_slice
  CLASS BLOCK ;
  SIZE 100 BY 50 ;
END pds_slice
END LIBRARY
