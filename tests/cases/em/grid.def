# written by tests/cases/em/make_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN em_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
VIAS 2 ;
    - via5_6_case + VIARULE viagen56 + CUTSIZE 420 420  + LAYERS Metal5 TopVia1 TopMetal1  + CUTSPACING 420 420  + ENCLOSURE 100 790 610 420  + ROWCOL 1 5  ;
    - via1_2_case + VIARULE via1Array + CUTSIZE 190 190  + LAYERS Metal1 Via1 Metal2  + CUTSPACING 220 220  + ENCLOSURE 50 125 5 50  + ROWCOL 1 2  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED TopMetal1 5000 + SHAPE STRIPE ( 100000 0 ) ( 100000 100000 )
      NEW Metal5 2000 + SHAPE STRIPE ( 0 50000 ) ( 200000 50000 )
      NEW Metal5 0 + SHAPE STRIPE ( 100000 50000 ) via5_6_case
      NEW Metal1 440 + SHAPE FOLLOWPIN ( 0 20000 ) ( 200000 20000 )
      NEW Metal1 0 + SHAPE STRIPE ( 50000 20000 ) via1_2_case
      + USE POWER ;
END SPECIALNETS
END DESIGN
