VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rcl_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 250000 100000 ) ;
ROW ROW_0 asap7sc7p5t 432 1080 N DO 4000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 1350 FS DO 4000 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - ram0 fakeram7_256x256 + FIXED ( 100000 10000 ) E ;
    - ram1 fakeram7_256x256 + PLACED ( 150000 10000 ) N ;
    - core_flop SDFHx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - apb_flop SDFHx1_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
    - out_buffer BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
    - spare_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 14040 1080 ) N ;
END COMPONENTS
PINS 7 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M7 ( -272 -5000 ) ( 272 5000 )
        + FIXED ( 20000 50000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M5 ( -60 -5000 ) ( 60 5000 )
        + FIXED ( 30000 50000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 125000 99850 ) N ;
    - apb_clk + NET apb_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 80000 ) N ;
    - scan_in[64] + NET scan_in[64] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 150 70000 ) N ;
    - scan_out[64] + NET scan_out[64] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -150 ) ( 12 150 )
        + FIXED ( 60000 99850 ) N ;
    - prs_valid + NET prs_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -150 -12 ) ( 150 12 )
        + FIXED ( 160000 99850 ) N ;
END PINS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( core_flop CLK ) ;
    - apb_clk ( PIN apb_clk ) ( apb_flop CLK ) ( spare_flop CLK ) ;
    - scan_in[64] ( PIN scan_in[64] ) ( core_flop SI ) ;
    - chain_0 ( core_flop QN ) ( apb_flop SI ) ;
    - chain_1 ( apb_flop QN ) ( out_buffer A ) ;
    - scan_out[64] ( PIN scan_out[64] ) ( out_buffer Y ) ;
    - prs_valid ( PIN prs_valid ) ;
END NETS
END DESIGN
