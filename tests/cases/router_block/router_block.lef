# Routing block abstract, written like the slice abstract

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO router_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  FOREIGN router_block 0 0 ;
  SIZE 40 BY 40 ;
  SYMMETRY X Y ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 10.008 0 10.026 0.2 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.000 0 12.024 0.2 ;
    END
  END data_in[1]
  PIN data_in[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M3 ;
        RECT 14.040 0 14.058 0.2 ;
    END
  END data_in[2]
  PIN data_in[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 16.032 0 16.056 0.2 ;
    END
  END data_in[3]
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT 0 2.000 40 2.288 ;
        RECT 0 7.400 40 7.688 ;
        RECT 0 12.800 40 13.088 ;
        RECT 0 18.200 40 18.488 ;
        RECT 0 23.600 40 23.888 ;
        RECT 0 29.000 40 29.288 ;
        RECT 0 34.400 40 34.688 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT 0 4.700 40 4.988 ;
        RECT 0 10.100 40 10.388 ;
        RECT 0 15.500 40 15.788 ;
        RECT 0 20.900 40 21.188 ;
        RECT 0 26.300 40 26.588 ;
        RECT 0 31.700 40 31.988 ;
        RECT 0 37.100 40 37.388 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT 0 0 40 40 ;
    LAYER M2 ;
     RECT 0 0 40 40 ;
    LAYER M3 ;
     RECT 0 0 40 40 ;
    LAYER M4 ;
     RECT 0 0 40 40 ;
    LAYER M5 ;
     RECT 0 0 40 40 ;
    LAYER M6 ;
     RECT 0 0 40 40 ;
  END
END router_block
END LIBRARY
