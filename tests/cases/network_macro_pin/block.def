VERSION 5.8 ;
# =============================================================================
# block.def — macro pin under three TopMetal1 straps
# =============================================================================
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN macro_pin ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 60000 ) ;
ROW ROW_0 CoreSite 20160 5000 N DO 335 BY 1 STEP 480 0 ;
TRACKS X 0 DO 417 STEP 480 LAYER Metal1 ;
TRACKS Y 0 DO 125 STEP 480 LAYER Metal1 ;
TRACKS X 0 DO 477 STEP 420 LAYER Metal2 ;
TRACKS Y 0 DO 143 STEP 420 LAYER Metal2 ;
TRACKS X 0 DO 417 STEP 480 LAYER Metal3 ;
TRACKS Y 0 DO 125 STEP 480 LAYER Metal3 ;
TRACKS X 0 DO 477 STEP 420 LAYER Metal4 ;
TRACKS Y 0 DO 143 STEP 420 LAYER Metal4 ;
TRACKS X 0 DO 58 STEP 3480 LAYER Metal5 ;
TRACKS Y 0 DO 125 STEP 480 LAYER Metal5 ;
TRACKS X 1460 DO 87 STEP 2280 LAYER TopMetal1 ;
TRACKS Y 1460 DO 26 STEP 2280 LAYER TopMetal1 ;
TRACKS X 2000 DO 50 STEP 4000 LAYER TopMetal2 ;
TRACKS Y 2000 DO 15 STEP 4000 LAYER TopMetal2 ;
VIAS 1 ;
- TopVia1_1x1 + VIARULE viagen56 + CUTSIZE 420 420 + LAYERS Metal5 TopVia1 TopMetal1 + CUTSPACING 420 420 + ENCLOSURE 100 100 420 420 + ROWCOL 1 1 ;
END VIAS
COMPONENTS 1 ;
- m0 pinmacro + PLACED ( 60000 20000 ) N ;
END COMPONENTS
PINS 1 ;
- VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
  + LAYER TopMetal1 ( -1100 -500 ) ( 1100 500 )
  + FIXED ( 69860 50000 ) N ;
END PINS
SPECIALNETS 1 ;
- VDD ( * VDD ) ( m0 VDD! ) + USE POWER
  + ROUTED TopMetal1 2200 + SHAPE STRIPE ( 69860 10000 ) ( 69860 50000 )
    NEW TopMetal1 2200 + SHAPE STRIPE ( 92660 10000 ) ( 92660 50000 )
    NEW TopMetal1 2200 + SHAPE STRIPE ( 138260 10000 ) ( 138260 50000 )
    NEW Metal5 0 + SHAPE STRIPE ( 69860 30000 ) TopVia1_1x1
    NEW Metal5 0 + SHAPE STRIPE ( 92660 30000 ) TopVia1_1x1
  ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
