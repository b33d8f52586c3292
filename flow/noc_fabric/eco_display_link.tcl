# ============================================================================
# eco_display_link.tcl  ECO settings: the display rows' link status copies
# ============================================================================
# The RTL gives each display row two link status registers, link_up for the
# west port and east_link_up for the row's east end (display_input.sv), and
# synthesis merged all four into u_display_r1.east_link_up, which the placer
# put at the east end of the central channel (356, 116 um). Its path to the
# west ports disp0_link_up and disp1_link_up crossed 355 um of the die, and
# output setup read -19.8 ps there (r30). synth.tcl now keeps the four
# apart; on a database built before that, this ECO copies the register
# twice beside the west ports, each with its own output inverter and tie
# cell, clocked from the west column's leaf net that also clocks the rows'
# out_valid registers, with D from west_rst_n and the reset from
# core_rst_sync_n as the RTL connects them. The ports' buffers move onto
# the copies and the three repeaters that carried the signal west come out.
# Names are those of r30's final database (6_final of r31 round D).
set ::env(ECO_CLONE_CELLS) [join {
    {u_display_r1.east_link_up$_DFF_PN0_      u_display_r0.link_up$_DFF_PN0_ 22 138}
    {_6577_                                   eco_link_up_inv_0              8 150}
    {u_display_r1.east_link_up$_DFF_PN0__991  eco_link_up_tie_0              24 138}
    {u_display_r1.east_link_up$_DFF_PN0_      u_display_r1.link_up$_DFF_PN0_ 22 142}
    {_6577_                                   eco_link_up_inv_1              8 153}
    {u_display_r1.east_link_up$_DFF_PN0__991  eco_link_up_tie_1              24 142}
}]
set ::env(ECO_CLONE_PINS) [join {
    {u_display_r0.link_up$_DFF_PN0_ CLK    clock_delay_net8479}
    {u_display_r0.link_up$_DFF_PN0_ D      u_display_r0.rst_n}
    {u_display_r0.link_up$_DFF_PN0_ RESETN core_rst_sync_n}
    {u_display_r0.link_up$_DFF_PN0_ SETN   eco_clone_2_H}
    {eco_link_up_inv_0              A      eco_clone_0_QN}
    {u_display_r1.link_up$_DFF_PN0_ CLK    clock_delay_net8479}
    {u_display_r1.link_up$_DFF_PN0_ D      u_display_r0.rst_n}
    {u_display_r1.link_up$_DFF_PN0_ RESETN core_rst_sync_n}
    {u_display_r1.link_up$_DFF_PN0_ SETN   eco_clone_5_H}
    {eco_link_up_inv_1              A      eco_clone_3_QN}
}]
set ::env(ECO_RECONNECT) {output1985 A eco_clone_1_Y output2115 A eco_clone_4_Y}
set ::env(ECO_REMOVE_CELLS) {place7943 place7944 place7945}
