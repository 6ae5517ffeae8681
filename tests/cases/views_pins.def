VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 255520 151894 ) ;
PINS 4 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -73854 ) ( 800 73854 )
        + LAYER M9 ( -11600 -73854 ) ( -10000 73854 )
        + FIXED ( 249052 76005 ) N ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 127760 151774 ) N ;
    - topo_ready + NET topo_ready + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 80720 120 ) N ;
    - topo_valid + NET topo_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 65340 120 ) N ;
END PINS
END DESIGN
