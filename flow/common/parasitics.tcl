# ============================================================================
# parasitics.tcl  Wire parasitics for placement-based estimates
# ============================================================================

source $::env(PLATFORM_DIR)/setRC.tcl

# Clock nets
# Tree nets route on M4 to M6. Estimating them on M5 replaces the platform's
# average clock wire of 51 ohm/um, which is about 2.7 times M5's resistance.
set_wire_rc -clock -layer M5
