# ============================================================================
# eco_r31f_fast.tcl  ECO settings: r31 round F, fast session
# ============================================================================
# The display rows' link status copies (eco_display_link.tcl), and two
# clock delay stages out of the AXI address branch. Of the address
# registers, ar_address[7], [8], [9] and [11] hang behind clock_delay8789
# and clock_delay8880 (about 37 ps each at the slow corner), the others
# behind one stage; the read paths from [9] and [8] into the counters'
# read_value missed setup by 37.7 and 32.1 ps (r31 round D), and no other
# address bit starts a path under 30 ps of slack. The fast session's hold
# repair follows.
source [file dirname [info script]]/eco_display_link.tcl
set ::env(ECO_REMOVE_BUFFERS) {clock_delay8880 clock_delay8789}
