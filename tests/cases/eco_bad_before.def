VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 6 ;
    - clock_buffer BUFx4_ASAP7_75t_L + PLACED ( 2000 2160 ) N ;
    - fill FILLER_ASAP7_75t_R + PLACED ( 4000 1080 ) N ;
    - first_flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 1080 ) N ;
    - inverter INVx1_ASAP7_75t_R + PLACED ( 2500 1080 ) N ;
    - second_flop SDFHx1_ASAP7_75t_R + PLACED ( 3000 1080 ) N ;
    - tap TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
END COMPONENTS
PINS 1 ;
    - clock + NET clock + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 240 )
        + PLACED ( 5000 4760 ) S ;
END PINS
NETS 4 ;
    - clock ( PIN clock ) ( clock_buffer A ) + USE CLOCK
      + ROUTED M4 ( 5000 4760 ) ( 2000 * ) ;
    - clock_leaf ( clock_buffer Y ) ( first_flop CLK ) ( second_flop CLK ) + USE CLOCK
      + ROUTED M4 ( 2000 2160 ) ( 1000 * ) NEW M4 ( 2000 2160 ) ( 3000 * ) ;
    - data ( first_flop QN ) ( inverter A ) + USE SIGNAL
      + ROUTED M2 ( 1200 1200 ) ( 2500 * ) ;
    - data_inverted ( inverter Y ) ( second_flop D ) + USE SIGNAL
      + ROUTED M2 ( 2600 1200 ) ( 3000 * ) ;
END NETS
END DESIGN
