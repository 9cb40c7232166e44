VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO sg13g2_buf_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1

MACRO sg13g2_buf_4
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 3.84 BY 3.78 ;
END sg13g2_buf_4

MACRO sg13g2_dfrbp_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.48 BY 3.78 ;
END sg13g2_dfrbp_1

END LIBRARY
