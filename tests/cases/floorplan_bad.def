VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_intake.gen_window_bank\[0\].u_window_bank.u_macro fakeregfile_128x64 + FIXED ( 2052 2160 ) E ;
    - u_port.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
    - u_port.data\[1\]$_DFF_P_ DFFHQNx1_ASAP7_75t_R + PLACED ( 60500 2160 ) N ;
END COMPONENTS
PINS 4 ;
    - gpu_clk + NET gpu_clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER M7 ( -16 -120 ) ( 16 120 )
        + FIXED ( 50016 99880 ) S ;
    - vary_data[0] + NET vary_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -120 -12 ) ( 120 12 )
        + FIXED ( 120 50004 ) E ;
    - axi_wdata[0] + NET axi_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 10012 120 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -120 ) ( 12 120 )
        + FIXED ( 30012 120 ) N ;
END PINS
NETS 4 ;
    - gpu_clk ( PIN gpu_clk ) ( u_port.data\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - vary_data[0] ( PIN vary_data[0] ) ( u_port.data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - axi_wdata[0] ( PIN axi_wdata[0] ) ( u_port.data\[0\]$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
