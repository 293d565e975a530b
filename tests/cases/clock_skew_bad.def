# Written by tests/cases/make_clock_skew_cases.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_skew_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 21600 ) ;
COMPONENTS 17 ;
    - r0 DFFHQNx1_ASAP7_75t_R + PLACED ( 4000 10800 ) N ;
    - r1 DFFHQNx1_ASAP7_75t_R + PLACED ( 8000 10800 ) N ;
    - r2 DFFHQNx1_ASAP7_75t_R + PLACED ( 12000 10800 ) N ;
    - r3 DFFHQNx1_ASAP7_75t_R + PLACED ( 16000 10800 ) N ;
    - r4 DFFHQNx1_ASAP7_75t_R + PLACED ( 20000 10800 ) N ;
    - r5 DFFHQNx1_ASAP7_75t_R + PLACED ( 24000 10800 ) N ;
    - r6 DFFHQNx1_ASAP7_75t_R + PLACED ( 28000 10800 ) N ;
    - r7 DFFHQNx1_ASAP7_75t_R + PLACED ( 32000 10800 ) N ;
    - root BUFx4_ASAP7_75t_R + PLACED ( 18000 16200 ) N ;
    - leaf_0 BUFx4_ASAP7_75t_R + PLACED ( 10000 13500 ) N ;
    - leaf_1 BUFx4_ASAP7_75t_R + PLACED ( 26000 13500 ) N ;
    - late_0 BUFx4_ASAP7_75t_R + PLACED ( 4000 8100 ) N ;
    - late_1 BUFx4_ASAP7_75t_R + PLACED ( 4500 8100 ) N ;
    - late_2 BUFx4_ASAP7_75t_R + PLACED ( 5000 8100 ) N ;
    - late_3 BUFx4_ASAP7_75t_R + PLACED ( 5500 8100 ) N ;
    - late_4 BUFx4_ASAP7_75t_R + PLACED ( 6000 8100 ) N ;
    - late_5 BUFx4_ASAP7_75t_R + PLACED ( 6500 8100 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 18000 21600 ) S ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 0 10800 ) E ;
    - out_y + NET q7 + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -24 0 ) ( 24 100 ) + PLACED ( 40000 10800 ) W ;
END PINS
NETS 19 ;
    - in_a ( r0 D ) ( PIN in_a ) ;
    - q0 ( r0 QN ) ( r1 D ) ;
    - q1 ( r1 QN ) ( r2 D ) ;
    - q2 ( r2 QN ) ( r3 D ) ;
    - q3 ( r3 QN ) ( r4 D ) ;
    - q4 ( r4 QN ) ( r5 D ) ;
    - q5 ( r5 QN ) ( r6 D ) ;
    - q6 ( r6 QN ) ( r7 D ) ;
    - q7 ( r7 QN ) ( PIN out_y ) ;
    - clk ( PIN clk ) ( root A ) ;
    - clk_root ( root Y ) ( leaf_0 A ) ( leaf_1 A ) ;
    - clk_leaf_0 ( leaf_0 Y ) ( late_0 A ) ( r1 CLK ) ( r2 CLK ) ( r3 CLK ) ;
    - clk_leaf_1 ( leaf_1 Y ) ( r4 CLK ) ( r5 CLK ) ( r6 CLK ) ( r7 CLK ) ;
    - clk_late_0 ( late_0 Y ) ( late_1 A ) ;
    - clk_late_1 ( late_1 Y ) ( late_2 A ) ;
    - clk_late_2 ( late_2 Y ) ( late_3 A ) ;
    - clk_late_3 ( late_3 Y ) ( late_4 A ) ;
    - clk_late_4 ( late_4 Y ) ( late_5 A ) ;
    - clk_late_5 ( late_5 Y ) ( r0 CLK ) ;
END NETS
END DESIGN
