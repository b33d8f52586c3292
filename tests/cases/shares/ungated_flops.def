# ============================================================================
# ungated_flops.def  Tile slice with three of four flops on the free clock
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 7 ;
    - u_gate ICGx1_ASAP7_75t_R + PLACED ( 2000 2160 ) N ;
    - u_root_buffer BUFx2_ASAP7_75t_R + PLACED ( 6000 2160 ) N ;
    - u_root_inverter INVx1_ASAP7_75t_L + PLACED ( 10000 2160 ) N ;
    - buffer_reg SDFHx1_ASAP7_75t_R + PLACED ( 2000 4320 ) N ;
    - status_reg_0 SDFHx1_ASAP7_75t_R + PLACED ( 6000 4320 ) N ;
    - status_reg_1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 4320 ) N ;
    - status_reg_2 DFFLQNx1_ASAP7_75t_R + PLACED ( 14000 4320 ) N ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 10000 19900 ) N ;
    - enable + NET enable + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 4000 100 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 6000 100 ) N ;
    - in_data + NET in_data + DIRECTION INPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 8000 100 ) N ;
    - out_data + NET out_data + DIRECTION OUTPUT + USE SIGNAL + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 12000 100 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( u_gate CLK ) ( u_root_buffer A ) + USE CLOCK ;
    - gated_clk ( u_gate GCLK ) ( buffer_reg CLK ) + USE CLOCK ;
    - free_clk ( u_root_buffer Y ) ( status_reg_0 CLK ) ( status_reg_1 CLK ) ( u_root_inverter A ) + USE CLOCK ;
    - free_clk_n ( u_root_inverter Y ) ( status_reg_2 CLK ) + USE CLOCK ;
    - enable ( PIN enable ) ( u_gate ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_gate SE ) ( buffer_reg SE ) ( status_reg_0 SE ) ( status_reg_1 SE ) + USE SIGNAL ;
    - in_data ( PIN in_data ) ( buffer_reg D ) ( status_reg_0 D ) ( status_reg_1 D ) ( status_reg_2 D ) ( buffer_reg SI ) ( status_reg_0 SI ) ( status_reg_1 SI ) + USE SIGNAL ;
    - out_data ( PIN out_data ) ( status_reg_2 QN ) + USE SIGNAL ;
END NETS
END DESIGN
