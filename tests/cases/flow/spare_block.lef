# ============================================================================
# spare_block.lef  Hard block abstract for the macro placement cases
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO spare_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10.8 BY 10.8 ;
  SYMMETRY X Y ;
  PIN data
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 0 5.388 0.2 5.412 ;
    END
  END data
  OBS
    LAYER M1 ;
      RECT 0 0 10.8 10.8 ;
    LAYER M2 ;
      RECT 0 0 10.8 10.8 ;
    LAYER M3 ;
      RECT 0 0 10.8 10.8 ;
  END
END spare_block

END LIBRARY
