# ============================================================================
# router_tile_shift_held.sdc  Shift constraints with scan_en held at 1
# ============================================================================
# A bad case for the endpoint check: a clock gate whose test enable is held
# at 1 passes no clock edge in OpenSTA, so the registers behind it are left
# unclocked.

source [file join [file dirname [info script]] ../../../constraints/router_tile.shift.sdc]
set_case_analysis 1 [get_ports scan_en]
