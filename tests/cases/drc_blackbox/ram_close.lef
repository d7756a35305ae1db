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
  PIN wr_in
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 0.816 0.024 0.840 ;
    END
  END wr_in
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.768 9.952 0.864 ;
      RECT 0.048 3.840 9.952 3.936 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M3 ;
      RECT 0.048 1.152 0.144 4.800 ;
      LAYER M4 ;
      RECT 0.048 1.152 9.952 1.248 ;
    END
  END VDD
  OBS
    LAYER M4 ;
    RECT 0 0 10.000 5.000 ;
  END
END tiny_ram
END LIBRARY
