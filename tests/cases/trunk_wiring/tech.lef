# Hand-written test case for scripts/trunk_wiring.py: a technology with the
# routing layers Metal3 to TopMetal1, of which Metal5 has a spacing table and
# TopMetal1 a plain spacing.
VERSION 5.7 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;

UNITS
  DATABASE MICRONS 1000 ;
END UNITS

MANUFACTURINGGRID 0.005 ;

LAYER Metal3
  TYPE		ROUTING ;
  DIRECTION	HORIZONTAL ;
  PITCH		0.42 ;
  WIDTH		0.20 ;
  SPACING	0.21 ;
  AREA      0.144 ;
END Metal3

LAYER Via3
  TYPE	CUT ;
  SPACING	0.22 ;
  WIDTH 0.19 ;
END Via3

LAYER Metal4
  TYPE		ROUTING ;
  DIRECTION	VERTICAL ;
  PITCH		0.48 ;
  WIDTH		0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00    1.00    10.00
  WIDTH 0.00        0.21    0.21    0.21
  WIDTH 0.39        0.21    0.24    0.24
  WIDTH 10.0        0.21    0.24    0.60 ;
  AREA      0.144 ;
END Metal4

LAYER Via4
  TYPE	CUT ;
  SPACING	0.22 ;
  WIDTH 0.19 ;
END Via4

LAYER Metal5
  TYPE		ROUTING ;
  DIRECTION	HORIZONTAL ;
  PITCH		0.42 ;
  WIDTH		0.20 ;
  SPACINGTABLE
  PARALLELRUNLENGTH 0.00    1.00    10.00
  WIDTH 0.00        0.21    0.21    0.21
  WIDTH 0.39        0.21    0.24    0.24
  WIDTH 10.0        0.21    0.24    0.60 ;
  AREA      0.144 ;
END Metal5

LAYER TopVia1
  TYPE	CUT ;
  SPACING	0.42 ;
  WIDTH 	0.42 ;
END TopVia1

LAYER TopMetal1
  TYPE		ROUTING ;
  DIRECTION	VERTICAL ;
  PITCH		2.28 ;
  WIDTH		1.64 ;
  SPACING 1.64 ;
END TopMetal1

VIA Via3_XY DEFAULT
  LAYER Metal3 ;
    RECT -0.1 -0.145 0.1 0.145 ;
  LAYER Via3 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal4 ;
    RECT -0.145 -0.1 0.145 0.1 ;
END Via3_XY

VIA Via4_YX DEFAULT
  LAYER Metal4 ;
    RECT -0.145 -0.1 0.145 0.1 ;
  LAYER Via4 ;
    RECT -0.095 -0.095 0.095 0.095 ;
  LAYER Metal5 ;
    RECT -0.1 -0.145 0.1 0.145 ;
END Via4_YX

END LIBRARY
