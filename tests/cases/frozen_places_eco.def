VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tfw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 2052 2160 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2052 2430 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 9 ;
    - u_queue.gen_slice\[0\].u_slice.u_macro fakeregfile_64x64 + FIXED ( 2052 40000 ) FN ;
    - u_port.data\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60000 2160 ) N ;
    - u_port.data\[1\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 60540 2160 ) N ;
    - u_port.data\[2\]$_DFF_P_ SDFHx2_ASAP7_75t_L + PLACED ( 60000 2430 ) FS ;
    - u_port.u_gate.u_icg ICGx2_ASAP7_75t_R + PLACED ( 61080 2430 ) FS ;
    - hold1 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 62108 2160 ) N ;
    - _1024_ AO21x2_ASAP7_75t_R + PLACED ( 62540 2160 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2052 2160 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 63080 2160 ) N ;
END COMPONENTS
END DESIGN
