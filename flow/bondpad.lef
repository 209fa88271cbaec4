# ============================================================================
# bondpad.lef : 70 um bond pad outside each I/O cell
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mpe_bondpad
  CLASS COVER ;
  ORIGIN 0 0 ;
  FOREIGN mpe_bondpad 0 0 ;
  SIZE 70.0 BY 70.0 ;
  SYMMETRY X Y R90 ;
  PIN pad
    DIRECTION INOUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal5 ;
        RECT 0.0 0.0 70.0 70.0 ;
    END
  END pad
  OBS
    LAYER TopMetal1 ;
      RECT 0.0 0.0 70.0 70.0 ;
    LAYER TopMetal2 ;
      RECT 0.0 0.0 70.0 70.0 ;
  END
END mpe_bondpad

END LIBRARY
