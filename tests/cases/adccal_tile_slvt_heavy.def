# 4 of the 10 logic cells are SLVT (40%), and the SLVT fillers and decap, the taps and the tie cell are not counted
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adccal_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 2160 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 17 ;
- u_inv_fast INVx2_ASAP7_75t_SL + PLACED ( 1080 540 ) N ;
- u_clock_buffer BUFx4_ASAP7_75t_SL + PLACED ( 3024 540 ) N ;
- u_hold_buffer HB1xp67_ASAP7_75t_SL + PLACED ( 4968 540 ) N ;
- u_flop_fast SDFHx1_ASAP7_75t_SL + PLACED ( 6912 540 ) N ;
- u_inv INVx2_ASAP7_75t_L + PLACED ( 8856 540 ) N ;
- u_buffer BUFx2_ASAP7_75t_L + PLACED ( 10800 540 ) N ;
- u_nand NAND2x1_ASAP7_75t_R + PLACED ( 12744 540 ) N ;
- u_nor NOR2x1_ASAP7_75t_R + PLACED ( 14688 540 ) N ;
- u_and AND2x2_ASAP7_75t_R + PLACED ( 16632 540 ) N ;
- u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 18576 540 ) N ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 810 ) FS ;
- tap_1 TAPCELL_ASAP7_75t_R + PLACED ( 3024 810 ) FS ;
- tie_high TIEHIx1_ASAP7_75t_R + PLACED ( 4968 810 ) FS ;
- fill_0 FILLER_ASAP7_75t_SL + PLACED ( 6912 810 ) FS ;
- fill_1 FILLER_ASAP7_75t_SL + PLACED ( 8856 810 ) FS ;
- fill_2 FILLERxp5_ASAP7_75t_SL + PLACED ( 10800 810 ) FS ;
- decap_0 DECAPx1_ASAP7_75t_SL + PLACED ( 12744 810 ) FS ;
END COMPONENTS
END DESIGN
