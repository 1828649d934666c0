# sge abstract that the LEF check must reject
# Its outline is the die's rectangle, its obstructions cover the notch, and
# only two ports are pins.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sge
  FOREIGN sge 0 0 ;
  CLASS BLOCK ;
  SIZE 247.32 BY 185.49 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 107.568 0.084 107.592 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  20.2 2.151 21.8 183.339 ;
    END
  END VDD
  OBS
    LAYER M1 ;
      RECT 0 0 247.32 185.49 ;
    LAYER M2 ;
      RECT 0 0 247.32 185.49 ;
    LAYER M3 ;
      RECT 0 0 247.32 185.49 ;
    LAYER M4 ;
      RECT 0 0 247.32 185.49 ;
    LAYER M5 ;
      RECT 0 0 247.32 185.49 ;
    LAYER M6 ;
      RECT 0 0 247.32 185.49 ;
    LAYER M7 ;
      RECT 0 0 247.32 185.49 ;
    LAYER OVERLAP ;
      RECT 0 0 247.32 185.49 ;
  END
END sge

END LIBRARY
