VERSION 5.8 ;
MACRO pds_slice
  CLASS BLOCK ;
