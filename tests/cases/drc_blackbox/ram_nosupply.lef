VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width REAL ;
END PROPERTYDEFINITIONS
MACRO tiny_ram
  CLASS BLOCK ;
  SIZE 10.000 BY 5.000 ;
  PIN rd_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.000 0.024 2.024 ;
    END
  END rd_out
  OBS
    LAYER M4 ;
    RECT 0 0 10.000 5.000 ;
  END
END tiny_ram
END LIBRARY
