# cells cover 93% of a 3:2 core against the limit of 64%, next to fill that does not count; the utilization check must fail on it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ldpc_decoder ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2700 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 30 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 30 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 30 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_buffer_0 BUFx24_ASAP7_75t_R + PLACED ( 540 540 ) N ;
    - u_buffer_1 BUFx24_ASAP7_75t_R + PLACED ( 540 810 ) FS ;
    - u_buffer_2 BUFx24_ASAP7_75t_R + PLACED ( 540 1080 ) N ;
    - u_flop_0 DFFHQNx3_ASAP7_75t_R + PLACED ( 540 1350 ) FS ;
    - u_fill_0 FILLER_ASAP7_75t_R + PLACED ( 1728 1350 ) FS ;
    - u_fill_1 FILLER_ASAP7_75t_R + PLACED ( 1836 1350 ) FS ;
END COMPONENTS
END DESIGN
