# ============================================================================
# slvt_heavy.def  Gated tile slice with three of seven cells in SLVT
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_clock_buffer BUFx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - valid_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - ready_reg SDFHx1_ASAP7_75t_R + PLACED ( 8000 4320 ) N ;
    - u_not_valid INVx1_ASAP7_75t_SL + PLACED ( 2000 6480 ) N ;
    - u_not_ready INVx1_ASAP7_75t_SL + PLACED ( 6000 6480 ) N ;
    - u_both NAND2x1_ASAP7_75t_SL + PLACED ( 10000 6480 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 10000 19900 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 4000 100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 6000 100 ) N ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 8000 100 ) N ;
    - out_stall + NET out_stall + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 12000 100 ) N ;
END PINS
NETS 10 ;
    - clk ( PIN clk ) ( u_gate CLK ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( u_clock_buffer A ) + USE CLOCK ;
    - leaf_clk ( u_clock_buffer Y ) ( valid_reg CLK ) ( ready_reg CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( valid_reg SE ) ( ready_reg SE ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) ( valid_reg D ) ( ready_reg D ) ( valid_reg SI ) ( ready_reg SI ) + USE SIGNAL ;
    - valid_n ( valid_reg QN ) ( u_not_valid A ) + USE SIGNAL ;
    - ready_n ( ready_reg QN ) ( u_not_ready A ) + USE SIGNAL ;
    - valid ( u_not_valid Y ) ( u_both A ) + USE SIGNAL ;
    - ready ( u_not_ready Y ) ( u_both B ) ( PIN out_stall ) + USE SIGNAL ;
END NETS
END DESIGN
