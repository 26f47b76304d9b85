# square die, capture macro mirrored in x over bank 0, bank 1 past the die, a cell in a memory halo with no supply, rst_n on the west edge, a flop clocked by rst_n, chain 0 from axi_clk to clk without a lockup latch, chain 1 ending on a synchronizer's first stage, chains 2 to 7 missing
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN adccal ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 30000 60000 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 30000 60270 FS DO 700 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 30000 60540 N DO 700 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 30000 60810 FS DO 700 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
- u_capture0.u_macro fakeram_256x128 + FIXED ( 10000 0 ) FS ;
- u_bank0.u_macro fakeram_256x64 + FIXED ( 12000 5000 ) N ;
- u_bank1.u_macro fakeram_256x64 + FIXED ( 90000 70000 ) N ;
- crowd INVx1_ASAP7_75t_R + PLACED ( 27000 60000 ) N ;
- u_axi.flag SDFHx1_ASAP7_75t_R + PLACED ( 40000 60000 ) N ;
- u_regs.flag SDFHx1_ASAP7_75t_R + PLACED ( 45000 60000 ) N ;
- u_core_reset_sync.stage\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 50000 60000 ) N ;
- u_regs.other SDFHx1_ASAP7_75t_R + PLACED ( 55000 60000 ) N ;
- u_regs.stray SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
- spare INVx1_ASAP7_75t_R + PLACED ( 65000 60000 ) N ;
END COMPONENTS
PINS 10 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 50016 0 ) N ;
- axi_clk + NET axi_clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -288 -12 ) ( 0 12 ) + PLACED ( 100000 20016 ) N ;
- rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 0 50016 ) N ;
- obs_valid + NET obs_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( 0 -12 ) ( 288 12 ) + PLACED ( 0 60016 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 52032 0 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 80016 0 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 82032 0 ) N ;
- scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 84000 0 ) N ;
- scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 288 ) + PLACED ( 86016 0 ) N ;
- irq + NET irq + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -288 -12 ) ( 0 12 ) + PLACED ( 100000 22032 ) N ;
END PINS
NETS 13 ;
- clk ( PIN clk ) ( u_regs.flag CLK ) ( u_core_reset_sync.stage\[0\]$_DFF_P_ CLK ) ( u_regs.other CLK ) ;
- axi_clk ( PIN axi_clk ) ( u_axi.flag CLK ) ;
- rst_n ( PIN rst_n ) ( u_regs.stray CLK ) ;
- obs_valid ( PIN obs_valid ) ( u_regs.stray D ) ( crowd A ) ;
- scan_en ( PIN scan_en ) ( u_axi.flag SE ) ( u_regs.flag SE ) ( u_core_reset_sync.stage\[0\]$_DFF_P_ SE ) ( u_regs.other SE ) ( u_regs.stray SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( u_axi.flag SI ) ;
- axi_q ( u_axi.flag QN ) ( u_regs.flag SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_regs.flag QN ) ;
- scan_in[1] ( PIN scan_in[1] ) ( u_regs.other SI ) ;
- other_q ( u_regs.other QN ) ( u_core_reset_sync.stage\[0\]$_DFF_P_ SI ) ;
- scan_out[1] ( PIN scan_out[1] ) ( u_core_reset_sync.stage\[0\]$_DFF_P_ QN ) ;
- irq ( PIN irq ) ( crowd Y ) ;
END NETS
END DESIGN
