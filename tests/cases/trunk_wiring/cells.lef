VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

SITE CoreSite
  CLASS CORE ;
  SIZE 0.48 BY 3.78 ;
END CoreSite

MACRO sg13g2_buf_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 1.92 BY 3.78 ;
END sg13g2_buf_1

MACRO sg13g2_buf_4
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 3.84 BY 3.78 ;
  PIN X
    DIRECTION OUTPUT ;
    PORT
      LAYER Metal1 ;
        RECT 0.745 0.605 1.005 3.13 ;
    END
  END X
  PIN A
    DIRECTION INPUT ;
    PORT
      LAYER Metal1 ;
        RECT 2.7 1.475 3.15 1.885 ;
    END
  END A
END sg13g2_buf_4

MACRO sg13g2_dfrbp_1
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 12.48 BY 3.78 ;
END sg13g2_dfrbp_1

END LIBRARY
