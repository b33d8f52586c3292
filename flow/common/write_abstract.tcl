# ============================================================================
# write_abstract.tcl  Abstract LEF of a block without Liberty
# ============================================================================

# CI has no placed tile, so the top's floorplan takes this abstract of the
# tile's floorplan: its footprint, pins and supply pins.
source $::env(SCRIPTS_DIR)/util.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb

file mkdir $::env(VIEWS_DIR)
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
