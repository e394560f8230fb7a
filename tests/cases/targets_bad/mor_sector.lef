VERSION 5.8 ;
MACRO mor_sector
  CLASS BLOCK ;
  SIZE 700.00 BY 360.00 ;
END mor_sector
END LIBRARY
