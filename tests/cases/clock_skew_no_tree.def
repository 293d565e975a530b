# Written by tests/cases/make_clock_skew_cases.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_no_tree ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 21600 ) ;
COMPONENTS 8 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 10800 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 10800 ) N ;
    - r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 10800 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 10800 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 18000 21600 ) S ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 0 10800 ) E ;
    - out_y + NET q7 + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 40000 10800 ) W ;
END PINS
NETS 10 ;
    - in_a ( r0 D ) ( PIN in_a ) ;
    - q0 ( r0 QN ) ( r1 D ) ;
    - q1 ( r1 QN ) ( r2 D ) ;
    - q2 ( r2 QN ) ( r3 D ) ;
    - q3 ( r3 QN ) ( r4 D ) ;
    - q4 ( r4 QN ) ( r5 D ) ;
    - q5 ( r5 QN ) ( r6 D ) ;
    - q6 ( r6 QN ) ( r7 D ) ;
    - q7 ( r7 QN ) ( PIN out_y ) ;
    - clk ( PIN clk ) ( r0 CLK ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ( r4 CLK ) ( r5 CLK ) ( r6 CLK ) ( r7 CLK ) ;
END NETS
END DESIGN
