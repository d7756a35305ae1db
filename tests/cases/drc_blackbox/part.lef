VERSION 5.8 ;
MACRO tiny_part
  CLASS BLOCK ;
  SIZE 50.000 BY 50.000 ;
END tiny_part
END LIBRARY
