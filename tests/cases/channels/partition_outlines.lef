# outlines of the partitions as the reference build drew them, enough for the channel check
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO hsb_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 167.940 BY 60.340 ;
END hsb_bank
MACRO hsb_stream
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 110.970 BY 70.200 ;
END hsb_stream
END LIBRARY
