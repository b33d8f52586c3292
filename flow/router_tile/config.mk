# ============================================================================
# config.mk  ORFS settings of the router tile
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR    := $(PROJECT_ROOT)/flow/router_tile
export FLOW_COMMON_DIR = $(PROJECT_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = router_tile
export DESIGN_NICKNAME = router_tile

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/lib/noc_pkg.sv \
                            $(filter-out %/noc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_COMMON_DIR)/synth.tcl
# The flow reads its own merged mode, the functional constraints with
# scan_en left free (router_tile.flow.sdc). It names no clock period, so
# synthesis gets it here.
export CONSTRAINTS_DIR      = $(PROJECT_ROOT)/constraints
export SDC_FILE             = $(CONSTRAINTS_DIR)/router_tile.flow.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

# Mapping for speed at the slow corner: the stock full-adder map and the
# generic ABC pass give slower logic at this clock. ABC_AREA = 1 synthesized
# the tile to 15% more cells.
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 0

# Timing corners of every later stage, and the typical one for the views
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core side is the outline of the specification (4.4 RTL freeze and
# tile outline): 54% of the cell area of the tile as routed, with its clock
# tree, scan chains and hold buffers, rounded up to the row height. The
# first estimate from synthesis ('make tile-side') gave 89.91 um, where the
# routed tile reached 63%. The die adds a margin of four rows on every side
# for the pins and end caps.
export TILE_CORE_SIDE ?= 96.93
export TILE_MARGIN     = 1.08
export TILE_SIDE       = $(shell awk 'BEGIN { printf "%.2f", $(TILE_CORE_SIDE) + 2 * $(TILE_MARGIN) }')
export DIE_AREA        = 0 0 $(TILE_SIDE) $(TILE_SIDE)
export CORE_AREA       = $(TILE_MARGIN) $(TILE_MARGIN) \
                         $(shell awk 'BEGIN { printf "%.2f %.2f", $(TILE_CORE_SIDE) + $(TILE_MARGIN), $(TILE_CORE_SIDE) + $(TILE_MARGIN) }')

# Placed utilization that scripts/check_floorplan.py accepts. The placed
# tile took 4,532 um2 (r12), 48% of this core; the clock tree and the hold
# buffers bring it to the 54% that set the outline.
export TILE_UTILIZATION_RANGE = 0.44 0.58

export FOOTPRINT_TCL      = $(BLOCK_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL            = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER  = M2
export MAX_ROUTING_LAYER  = M6

# Global-route capacity per layer. The detailed router's misses on r12 sat
# on M2 (eolKeepOut and end-of-line, 941 of 2,116) and M3 (spacing), while
# M5 and M6 carried 12% of the wire: M2 is kept for pin access and the
# wires go higher.
export FASTROUTE_TCL = $(BLOCK_DIR)/fastroute.tcl

# Full scan
# Flops become their SDFH twins after the floorplan (sourced by
# floorplan.tcl) and are stitched by location after global placement
export SCAN_REPLACE_TCL      = $(FLOW_COMMON_DIR)/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_place.tcl
export PLACE_DENSITY = 0.62

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/post_cts.tcl
export CLOCK_BALANCE_TCL      = $(FLOW_COMMON_DIR)/balance_clock.tcl
export SCAN_RESTITCH_TCL      = $(FLOW_COMMON_DIR)/scan_restitch.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The detailed router takes about 45 minutes an iteration here and did not
# reach a clean tile within a working day (r12, r17). It stops after its
# fourth iteration (r17: 62 violations left), and the ECO stage routes the
# rest ('make eco-router_tile', r20: 0). The platform has no diode cell and
# the global router inserted none, so no antenna repair follows detailed
# routing; sign-off's antenna check judges the result.
export DETAILED_ROUTE_END_ITERATION ?= 3
export SKIP_ANTENNA_REPAIR_POST_DRT  = 1

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------
export ABSTRACT_SOURCE = 6_final
