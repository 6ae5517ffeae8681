VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tfw
  FOREIGN tfw 0 0 ;
  CLASS BLOCK ;
  SIZE 255.52 BY 151.894 ;
  PIN gpu_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  127.744 151.654 127.776 151.894 ;
    END
  END gpu_clk
  PIN topo_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M7 ;
        RECT  80.704 0 80.736 0.24 ;
    END
  END topo_ready
  PIN topo_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  65.564 0 65.588 0.24 ;
    END
  END topo_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  248.252 2.151 249.852 149.859 ;
        RECT  237.452 2.151 239.052 149.859 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 255.52 151.894 ;
  END
END tfw

END LIBRARY
