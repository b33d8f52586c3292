# ============================================================================
# taps_only.def  Tile rows holding taps and no standard cell
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 2 ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + FIXED ( 1080 1350 ) FS ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 10000 19900 ) N ;
END PINS
NETS 1 ;
    - clk ( PIN clk ) + USE CLOCK ;
END NETS
END DESIGN
