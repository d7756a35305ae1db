VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width REAL ;
END PROPERTYDEFINITIONS
MACRO tiny_ram
  CLASS BLOCK ;
  SIZE 10.000 BY 5.000 ;
END tiny_ram
END LIBRARY
