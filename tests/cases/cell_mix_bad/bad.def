VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
ROW ROW_0 asap7sc7p5t 432 1080 N DO 170 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 432 1350 FS DO 170 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - flop0 SDFHx1_ASAP7_75t_R + PLACED ( 432 1080 ) N ;
    - and0 AND2x2_ASAP7_75t_SL + PLACED ( 2052 1080 ) N ;
    - and1 AND2x2_ASAP7_75t_SL + PLACED ( 2430 1080 ) N ;
    - inv0 INVx1_ASAP7_75t_SL + PLACED ( 2808 1080 ) N ;
    - inv1 INVx1_ASAP7_75t_SL + PLACED ( 3024 1080 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 432 1350 ) FS ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 864 1350 ) FS ;
    - hold3 HB1xp67_ASAP7_75t_R + PLACED ( 1296 1350 ) FS ;
    - tap0 TAPCELL_ASAP7_75t_R + PLACED ( 8000 1080 ) N ;
    - fill0 FILLERxp5_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
END COMPONENTS
NETS 5 ;
    - chain ( flop0 QN ) ( hold1 A ) + USE SIGNAL ;
    - chain_held ( hold1 Y ) ( flop0 SI ) + USE SIGNAL ;
    - logic ( and0 Y ) ( hold2 A ) ( hold3 A ) ( inv1 A ) + USE SIGNAL ;
    - logic_held ( hold2 Y ) ( and1 A ) + USE SIGNAL ;
    - reset_held ( hold3 Y ) ( inv0 A ) + USE SIGNAL ;
END NETS
END DESIGN
