VERSION 5.8 ;
MACRO block
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
END block
END LIBRARY
