# written by abstracts.py
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO skate_spa
  CLASS BLOCK ;
  SIZE 3554.4 BY 1840.86 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 920.33 1 920.53 ;
    END
  END clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  32.48 480.45 42.48 500.45 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  3511.92 480.45 3521.92 500.45 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  32.48 1340.40 42.48 1360.40 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  3511.92 1340.40 3521.92 1360.40 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1792.98 19.98 1802.98 39.98 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  45.48 480.45 55.48 500.45 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  3498.92 480.45 3508.92 500.45 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  45.48 1340.40 55.48 1360.40 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  3498.92 1340.40 3508.92 1360.40 ;
    END
    PORT
      LAYER TopMetal1 ;
        RECT  1767.98 37.98 1777.98 57.98 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 3554.4 1840.86 ;
    LAYER Metal2 ;
     RECT  0 0 3554.4 1840.86 ;
    LAYER Metal3 ;
     RECT  0 0 3554.4 1840.86 ;
    LAYER Metal4 ;
     RECT  0 0 3554.4 1840.86 ;
    LAYER TopMetal1 ;
     RECT  0 0 3554.4 1840.86 ;
    LAYER Metal5 ;
     RECT  0 0 3554.4 900 ;
    LAYER Metal5 ;
     RECT  0 940 3554.4 1840.86 ;
  END
END skate_spa
END LIBRARY
