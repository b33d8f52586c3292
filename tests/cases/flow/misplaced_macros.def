# ============================================================================
# misplaced_macros.def  Hard blocks that break every macro placement rule
# ============================================================================

# u_legal stands clear of the rows. u_overlap overlaps it, u_outside
# crosses the east core edge, u_rotated is turned by 90 degrees, u_loose is
# not fixed and u_over_row covers the bottom row.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN misplaced_macros ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 60000 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 1070 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 58650 FS DO 1070 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_legal spare_block + FIXED ( 10260 10260 ) N ;
    - u_overlap spare_block + FIXED ( 15120 15120 ) N ;
    - u_outside spare_block + FIXED ( 52920 30240 ) N ;
    - u_rotated spare_block + FIXED ( 30240 30240 ) W ;
    - u_loose spare_block + PLACED ( 10260 40500 ) N ;
    - u_over_row spare_block + FIXED ( 40500 1080 ) N ;
END COMPONENTS
END DESIGN
