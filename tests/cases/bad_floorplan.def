# Written by tests/cases/make_bad_floorplan.py.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ecs ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 269730 179820 ) ;
ROW ROW_0 asap7sc7p5t 0 20250 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 150120 N DO 3000 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 4004 STEP 48 LAYER M4 ;
COMPONENTS 9 ;
    - u_pipe\[0\].u_eheap.u_l3_0.u_macro fakeram_32x46 + FIXED ( 2000 40032 ) N + HALO 1500 1500 1500 1500 ;
    - u_pipe\[0\].u_eheap.u_l3_1.u_macro fakeram_32x46 + FIXED ( 60000 40032 ) FN ;
    - u_pipe\[0\].u_eheap.u_l3_2.u_macro fakeram_32x46 + FIXED ( 63000 45024 ) FN + HALO 1500 1500 1500 1500 ;
    - u_pipe\[0\].u_fheap.u_l3_0.u_macro fakeram_32x46 + FIXED ( 100000 150000 ) FN + HALO 1500 1500 1500 1500 ;
    - u_pipe\[0\].u_fheap.u_l3_1.u_macro fakeram_32x46 + FIXED ( 111080 150000 ) FN + HALO 1500 1500 1500 1500 ;
    - u_pipe\[0\].u_fheap.u_l3_2.u_macro fakeram_32x46 + FIXED ( 150000 150010 ) FN + HALO 1500 1500 1500 1500 ;
    - u_pipe\[0\].u_ingress.g0 INVx1_ASAP7_75t_R + PLACED ( 250000 20250 ) N ;
    - u_pipe\[0\].u_ingress.g1 INVx1_ASAP7_75t_R + PLACED ( 66500 40230 ) N ;
    - u_pipe\[0\].u_ingress.g2 INVx1_ASAP7_75t_R ;
END COMPONENTS
PINS 6 ;
    - status_valid[0] + NET status_valid[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -100 -12 ) ( 100 12 ) + FIXED ( 161738 40012 ) N ;
    - status_valid[1] + NET status_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 90012 ) N ;
    - credit_valid[1] + NET credit_valid[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 201850 90010 ) N ;
    - credit_slot[0] + NET credit_slot[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 93012 ) N ;
    - credit_slot[1] + NET credit_slot[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -100 -12 ) ( 100 12 ) + FIXED ( 100 92012 ) N ;
    - axi_awvalid + NET axi_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 -100 ) ( 12 100 ) + FIXED ( 20012 179720 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT RECT ( 161838 0 ) ( 269730 89910 ) ;
    - LAYER M1 + SPACING 0 RECT ( 161838 0 ) ( 269730 89910 ) ;
    - LAYER M2 + SPACING 0 RECT ( 161838 0 ) ( 269730 89910 ) ;
    - LAYER M3 + SPACING 0 RECT ( 161838 0 ) ( 269730 89910 ) ;
    - LAYER M4 + SPACING 0 RECT ( 161838 0 ) ( 269730 89910 ) ;
    - LAYER M5 + SPACING 0 RECT ( 161838 0 ) ( 269730 89910 ) ;
    - LAYER M6 + SPACING 0 RECT ( 161838 0 ) ( 269730 89910 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD + USE POWER + ROUTED M5 120 + SHAPE STRIPE ( 250000 0 ) ( 250000 179820 ) ;
END SPECIALNETS
NETS 1 ;
    - status_valid[0] ( PIN status_valid[0] ) + ROUTED M8 ( 100000 100000 ) ( 120000 100000 ) ;
END NETS
END DESIGN
