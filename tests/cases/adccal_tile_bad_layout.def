# scan_out[5] on the east edge, chain 0 three times as long as the others, chain 5 cut, a 2:1 die, no supply pins
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adccal_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 21600 10800 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 380 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 380 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 380 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- chain0_a SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) N ;
- chain0_b SDFHx1_ASAP7_75t_R + PLACED ( 3780 540 ) N ;
- chain0_c SDFHx1_ASAP7_75t_R + PLACED ( 3780 810 ) FS ;
- chain1 SDFHx1_ASAP7_75t_R + PLACED ( 6480 540 ) N ;
- chain2 SDFHx1_ASAP7_75t_R + PLACED ( 9180 540 ) N ;
- chain3 SDFHx1_ASAP7_75t_R + PLACED ( 11880 540 ) N ;
- chain4 SDFHx1_ASAP7_75t_R + PLACED ( 14580 540 ) N ;
- chain5 SDFHx1_ASAP7_75t_R + PLACED ( 17280 540 ) N ;
END COMPONENTS
PINS 13 ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 1000 10800 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 2500 10800 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 4000 10800 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 5500 10800 ) N ;
- scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 7000 10800 ) N ;
- scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 8500 10800 ) N ;
- scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 10000 10800 ) N ;
- scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 11500 10800 ) N ;
- scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 13000 10800 ) N ;
- scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 14500 10800 ) N ;
- scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 16000 10800 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 -288 ) ( 12 0 ) + PLACED ( 19000 10800 ) N ;
- scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 21312 5004 ) N ;
END PINS
NETS 15 ;
- scan_in[0] ( PIN scan_in[0] ) ( chain0_a SI ) ;
- q0a ( chain0_a QN ) ( chain0_b SI ) ;
- q0b ( chain0_b QN ) ( chain0_c SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( chain0_c QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( chain1 SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( chain1 QN ) ;
- scan_in[2] ( PIN scan_in[2] ) ( chain2 SI ) ;
- scan_out[2] ( PIN scan_out[2] ) ( chain2 QN ) ;
- scan_in[3] ( PIN scan_in[3] ) ( chain3 SI ) ;
- scan_out[3] ( PIN scan_out[3] ) ( chain3 QN ) ;
- scan_in[4] ( PIN scan_in[4] ) ( chain4 SI ) ;
- scan_out[4] ( PIN scan_out[4] ) ( chain4 QN ) ;
- scan_in[5] ( PIN scan_in[5] ) ( chain5 SI ) ;
- scan_out[5] ( PIN scan_out[5] ) ;
- scan_en ( PIN scan_en ) ( chain0_a SE ) ( chain0_b SE ) ( chain0_c SE ) ( chain1 SE ) ( chain2 SE ) ( chain3 SE ) ( chain4 SE ) ( chain5 SE ) ;
END NETS
END DESIGN
