VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3780 540 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 70 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 70 BY 1 STEP 54 0 ;
COMPONENTS 12 ;
    - fast_flop SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - slow_flop SDFHx1_ASAP7_75t_R + PLACED ( 1350 0 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 2700 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 2970 0 ) N ;
    - clock_delay_0 HB4xp67_ASAP7_75t_SL + PLACED ( 0 270 ) FS ;
    - clock_delay_1 HB4xp67_ASAP7_75t_SL + PLACED ( 378 270 ) FS ;
    - clock_delay_2 HB4xp67_ASAP7_75t_SL + PLACED ( 756 270 ) FS ;
    - clock_delay_3 HB4xp67_ASAP7_75t_SL + PLACED ( 1134 270 ) FS ;
    - clock_delay_4 HB4xp67_ASAP7_75t_SL + PLACED ( 1512 270 ) FS ;
    - clock_delay_5 HB4xp67_ASAP7_75t_SL + PLACED ( 1890 270 ) FS ;
    - clock_delay_6 HB4xp67_ASAP7_75t_SL + PLACED ( 2268 270 ) FS ;
    - clock_delay_7 HB4xp67_ASAP7_75t_SL + PLACED ( 2646 270 ) FS ;
END COMPONENTS
PINS 1 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE SIGNAL
      + LAYER M5 ( -12 0 ) ( 12 48 ) + PLACED ( 1890 492 ) S ;
END PINS
NETS 13 ;
    - gpu_clk ( PIN gpu_clk ) ( fast_flop CLK ) ( clock_delay_0 A ) + USE SIGNAL ;
    - clock_1 ( clock_delay_0 Y ) ( clock_delay_1 A ) + USE SIGNAL ;
    - clock_2 ( clock_delay_1 Y ) ( clock_delay_2 A ) + USE SIGNAL ;
    - clock_3 ( clock_delay_2 Y ) ( clock_delay_3 A ) + USE SIGNAL ;
    - clock_4 ( clock_delay_3 Y ) ( clock_delay_4 A ) + USE SIGNAL ;
    - clock_5 ( clock_delay_4 Y ) ( clock_delay_5 A ) + USE SIGNAL ;
    - clock_6 ( clock_delay_5 Y ) ( clock_delay_6 A ) + USE SIGNAL ;
    - clock_7 ( clock_delay_6 Y ) ( clock_delay_7 A ) + USE SIGNAL ;
    - clock_8 ( clock_delay_7 Y ) ( slow_flop CLK ) + USE SIGNAL ;
    - launch ( fast_flop QN ) ( hold1 A ) + USE SIGNAL ;
    - padded ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - capture ( hold2 Y ) ( slow_flop D ) + USE SIGNAL ;
    - back ( slow_flop QN ) ( fast_flop D ) + USE SIGNAL ;
END NETS
END DESIGN
