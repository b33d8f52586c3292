# ============================================================================
# final.def  Top floorplan of the IR drop cases
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 50000 ) ;

COMPONENTS 2 ;
    - u_tile_r0_c0 router_tile + FIXED ( 5000 4000 ) N ;
    - u_tile_r1_c0 router_tile + FIXED ( 5000 26000 ) FS ;
END COMPONENTS

END DESIGN
