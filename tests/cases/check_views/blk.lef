VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 5.4 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
  END clk
  PIN a
    DIRECTION INPUT ;
    USE SIGNAL ;
  END a
  PIN b[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END b[0]
  PIN b[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
  END b[1]
  PIN spare
    DIRECTION INPUT ;
    USE SIGNAL ;
  END spare
  PIN y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END y
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
  END VSS
END blk
END LIBRARY
