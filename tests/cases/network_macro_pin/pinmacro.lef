# =============================================================================
# pinmacro.lef — block macro with one long Metal5 supply pin
# =============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO pinmacro
  CLASS     BLOCK ;
  ORIGIN    0 0 ;
  FOREIGN   pinmacro 0 0 ;
  SIZE      80.00 BY 20.00 ;
  SYMMETRY  X Y ;
  PIN VDD!
    DIRECTION INOUT ;
    USE       POWER ;
    PORT
      LAYER Metal5 ;
        RECT 0.00 9.50 80.00 10.50 ;
    END
  END VDD!
END pinmacro

END LIBRARY
