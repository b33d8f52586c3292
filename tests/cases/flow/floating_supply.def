# ============================================================================
# floating_supply.def  Placed cells with a supply pin left unconnected
# ============================================================================

# u_floating has no VDD connection and no global connection rule to make
# one, which the supply check must report.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN floating_supply ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 160 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 160 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_tap TAPCELL_ASAP7_75t_L + FIXED ( 1080 1080 ) N ;
    - u_driver BUFx2_ASAP7_75t_L + FIXED ( 2160 1080 ) N ;
    - u_floating INVx1_ASAP7_75t_L + FIXED ( 3240 1350 ) FS ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( u_tap VDD ) ( u_driver VDD ) + USE POWER ;
    - VSS ( u_tap VSS ) ( u_driver VSS ) ( u_floating VSS ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
    - link ( u_driver Y ) ( u_floating A ) ;
END NETS
END DESIGN
