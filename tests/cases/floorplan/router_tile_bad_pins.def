# ============================================================================
# router_tile_bad_pins.def  Tile floorplan that breaks the pin rules
# ============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN router_tile ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 83970 83970 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1515 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1515 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 82620 FS DO 1515 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - north_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 82620 ) FS ;
    - south_valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 40000 1080 ) FS ;
END COMPONENTS
PINS 8 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 10017 83870 ) N ;
    - north_out_valid + NET north_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 20025 83870 ) N ;
    - north_in_valid + NET north_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 83870 20028 ) N ;
    - south_in_valid + NET south_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 30033 100 ) N ;
    - south_out_valid + NET south_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 30213 100 ) N ;
    - disp_in_valid + NET disp_in_valid + DIRECTION INPUT + USE SIGNAL
      + LAYER M4 ( -100 -12 ) ( 100 12 ) + PLACED ( 100 10028 ) N ;
    - disp_out_valid + NET disp_out_valid + DIRECTION OUTPUT + USE SIGNAL
      + LAYER M7 ( -100 -16 ) ( 100 16 ) + PLACED ( 83870 70016 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER M3 ( -9 -100 ) ( 9 100 ) + PLACED ( 41985 100 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( north_valid_reg CLK ) ( south_valid_reg CLK ) + USE CLOCK ;
    - north_out_valid ( PIN north_out_valid ) ( north_valid_reg QN ) + USE SIGNAL ;
    - north_in_valid ( PIN north_in_valid ) ( north_valid_reg D ) + USE SIGNAL ;
    - south_in_valid ( PIN south_in_valid ) ( south_valid_reg D ) + USE SIGNAL ;
    - south_out_valid ( PIN south_out_valid ) ( south_valid_reg QN ) + USE SIGNAL ;
    - disp_in_valid ( PIN disp_in_valid ) + USE SIGNAL ;
    - disp_out_valid ( PIN disp_out_valid ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) + USE SIGNAL ;
END NETS
END DESIGN
