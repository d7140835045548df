# Hand-written bad floorplan: an R180 macro, an OBS macro past the core edge, no
# keep-outs, a flop in a bank halo, one lane bank, a reference pin on the east edge
# and a clock pin on M8. checks/floorplan_check.py must fail on it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tamarind_dpd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 242622 163080 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 FS DO 4413 BY 1 STEP 54 0 ;
ROW ROW_587 asap7sc7p5t 2160 160650 N DO 4413 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_ref_capture.u_ref_mem0.u_macro fakeram_256x64 + FIXED ( 12160 118920 ) S ;
    - u_obs_capture.u_obs_mem0.u_macro fakeregfile_128x64 + FIXED ( 233000 60000 ) FN ;
    - u_lanes.gen_lane\[0\].u_lane.u_bank.u_macro fakeregfile_128x64 + FIXED ( 120000 2160 ) N ;
    - u_lanes.gen_lane\[0\].u_lane.sum_i\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 119000 10000 ) N ;
END COMPONENTS
PINS 3 ;
    - ref_data[0] + NET ref_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -70 -12 ) ( 70 12 )
        + PLACED ( 242552 80000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -70 ) ( 12 70 )
        + PLACED ( 120000 163010 ) N ;
    - irq + NET irq + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -70 ) ( 12 70 )
        + PLACED ( 90000 70 ) N ;
END PINS
END DESIGN
