# ============================================================================
# config.mk  ORFS settings of the fabric top level
# ============================================================================

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
BLOCK_DIR    := $(PROJECT_ROOT)/flow/noc_fabric
export FLOW_COMMON_DIR = $(PROJECT_ROOT)/flow/common

export PLATFORM        = asap7
export DESIGN_NAME     = noc_fabric
export DESIGN_NICKNAME = noc_fabric

# ----------------------------------------------------------------------------
# Router tile views
# ----------------------------------------------------------------------------
# FABRIC_TILE = rtl serves CI, which has no placed tile: synthesis reads the
# tile's RTL as a black box, and the floorplan takes an abstract written
# from the tile's floorplan. No stage can time the tile then.
FABRIC_TILE            ?= views
TILE_VIEWS_DIR         ?= $(PROJECT_ROOT)/build/router_tile/views
export ADDITIONAL_LEFS  = $(TILE_VIEWS_DIR)/router_tile.lef
export ADDITIONAL_GDS   = $(TILE_VIEWS_DIR)/router_tile.gds
ifeq ($(FABRIC_TILE),rtl)
export SYNTH_BLACKBOXES = router_tile
TILE_SOURCES            = $(PROJECT_ROOT)/rtl/tile/tile_pkg.sv \
                          $(filter-out %/tile_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/tile/*.sv)))
else
export ADDITIONAL_LIBS  = $(TILE_VIEWS_DIR)/router_tile_slow.lib
TILE_SLOW_LIB           = $(TILE_VIEWS_DIR)/router_tile_slow.lib
TILE_FAST_LIB           = $(TILE_VIEWS_DIR)/router_tile_fast.lib
TILE_TYPICAL_LIB        = $(TILE_VIEWS_DIR)/router_tile_typical.lib
endif

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Outside CI the tile's RTL stays out: the tile enters as the Liberty cell
# of its placed view, which the reader takes as an external module. Its RTL
# would become a black box that carries the tile's parameters, which the
# Liberty cell lacks.
export VERILOG_FILES      = $(PROJECT_ROOT)/rtl/lib/noc_pkg.sv \
                            $(filter-out %/noc_pkg.sv,$(sort $(wildcard $(PROJECT_ROOT)/rtl/lib/*.sv))) \
                            $(TILE_SOURCES) \
                            $(sort $(wildcard $(PROJECT_ROOT)/rtl/fabric/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT       = $(FLOW_COMMON_DIR)/synth.tcl
# The flow reads its own merged mode, the functional constraints with
# scan_en left free (noc_fabric.flow.sdc). It names no clock period, so
# synthesis gets it here.
export CONSTRAINTS_DIR      = $(PROJECT_ROOT)/constraints
export SDC_FILE             = $(CONSTRAINTS_DIR)/noc_fabric.flow.sdc
export FLOW_SDC_FILE        = $(SDC_FILE)
export ABC_CLOCK_PERIOD_IN_PS = 909

export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export ADDER_MAP_FILE     =
export SYNTH_ARGS         = -noabc
export ABC_AREA           = 0
export SYNTH_HIERARCHICAL = 1

# The reset stage beside each tile and the west column's own, and the two
# copies of each display row's link status (link_up at the west port,
# east_link_up at the row's east end), are equal registers, which synthesis
# would merge into one
export SYNTH_KEEP_REGISTERS = tile_rst_n west_rst_n east_link_up link_up

export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(TILE_SLOW_LIB)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(TILE_FAST_LIB)
export TYPICAL_LIB_FILES  = $(TC_NLDM_LIB_FILES) $(TILE_TYPICAL_LIB)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON_DIR)/parasitics.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The die follows the tile: a west column, four tile columns with three
# channels, and a strip for the local-port retiming above and below the two
# tile rows, which are separated by one channel. Channels are set 0.1 um
# under their 10 um limit, since place_macro snaps each tile to the M5 grid.
TILE_SIDE := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(TILE_VIEWS_DIR)/router_tile.lef 2>/dev/null)
export FABRIC_WEST_COLUMN = 30.0
export FABRIC_CHANNEL     = 9.9
export FABRIC_STRIP       = 10.0
export FABRIC_EAST_MARGIN = 4.0
export FABRIC_MARGIN      = 1.08
# Width of each router's sideband region in its strip (floorplan.tcl)
export FABRIC_SIDEBAND_WIDTH = 30.0
ifneq ($(TILE_SIDE),)
export DIE_AREA  = 0 0 \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(FABRIC_WEST_COLUMN) + 4 * $(TILE_SIDE) + 3 * $(FABRIC_CHANNEL) + $(FABRIC_EAST_MARGIN), 2 * $(FABRIC_STRIP) + 2 * $(TILE_SIDE) + $(FABRIC_CHANNEL) }')
export CORE_AREA = $(FABRIC_MARGIN) $(FABRIC_MARGIN) \
    $(shell awk 'BEGIN { printf "%.3f %.3f", $(FABRIC_WEST_COLUMN) + 4 * $(TILE_SIDE) + 3 * $(FABRIC_CHANNEL) + $(FABRIC_EAST_MARGIN) - $(FABRIC_MARGIN), 2 * $(FABRIC_STRIP) + 2 * $(TILE_SIDE) + $(FABRIC_CHANNEL) - $(FABRIC_MARGIN) }')
endif

# The tile array, not the cell area, sets the die: the top's own cells fill
# only a part of the west column, strips and channels.
export FABRIC_UTILIZATION_RANGE = 0.10 0.60

export MACRO_PLACEMENT_TCL = $(BLOCK_DIR)/floorplan.tcl
export FABRIC_PINS_TCL     = $(BLOCK_DIR)/pins.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MACRO_ROWS_HALO_X   = 1.08
export MACRO_ROWS_HALO_Y   = 1.08
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7
# The layers of global routing (grt_layers.tcl: M7 over the tiles), for the
# grt stage and the ECO sessions when GRT_LAYERS_TCL names the file. Off by
# default: on r29's placement it routed with no overflow, but two new builds
# with it overflowed in the west column and stopped at the grt stage's
# parasitics estimate (EST-0005): 900 gcells with it from the floorplan on,
# 1,950 with it from the grt stage on (r31x). r31's ECO rounds E and F on
# r30's database used it (DR-50).
export GRT_LAYERS_TCL     ?=

# Full scan
# Flops become their SDFH twins after the floorplan (sourced by
# floorplan.tcl) and are stitched by location after global placement
export SCAN_REPLACE_TCL      = $(FLOW_COMMON_DIR)/scan_insert.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_COMMON_DIR)/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PRE_DETAIL_PLACE_TCL  = $(BLOCK_DIR)/release_region.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_COMMON_DIR)/post_place.tcl
export PLACE_DENSITY = 0.55

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock.tcl

# Matched trunk along the central channel to the tile pins and the strips'
# clusters (clock_trunk.tcl): BUFx12 repeaters at most 125 um apart, and
# BUFx4 stages that delay each strip to its own tile's registers
export CLOCK_TRUNK            ?= 1
export CLOCK_TRUNK_TCL         = $(BLOCK_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CELL        = BUFx12_ASAP7_75t_L
export CLOCK_TRUNK_SPACING     = 125.0
export CLOCK_STRIP_DELAY_CELL  = BUFx4_ASAP7_75t_L
export POST_CTS_TCL           = $(FLOW_COMMON_DIR)/post_cts.tcl
export CLOCK_BALANCE_TCL      = $(BLOCK_DIR)/clock_balance.tcl
export BALANCE_GATES          = 1
# The top's registers are balanced this much short of the tiles' registers,
# what global routing adds to their clock beyond the tile pins' (r23)
export CLOCK_ROUTING_ALLOWANCE = 28.0
export SCAN_RESTITCH_TCL      = $(FLOW_COMMON_DIR)/scan_restitch.tcl
export TILE_VIEWS_DIR
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export HOLD_SLACK_MARGIN      = 10

# The tree stage repairs setup alone, hold is repaired in a session of its
# own with both corners (hold_repair.tcl, 'make hold-noc_fabric'), and
# global routing repairs at the slow corner alone ('make grt-noc_fabric'
# sets SKIP_INCREMENTAL_REPAIR to 0 for it). The top needs 7,500 to 8,800 hold
# buffers (r23), over the resizer's default of 20% of its cells.
export CTS_REPAIR_SETUP_ONLY   = 1
export SKIP_INCREMENTAL_REPAIR = 1
export HOLD_MAX_BUFFER_PERCENT = 40

# Setup repair clones no gate, in the flow and in the ECO sessions. Gate
# clones of r31's round E drove their loads over wires that the session
# did not see (161 ps on one, routed).
export SKIP_GATE_CLONING       = 1

# The hold stage may use the kit's hold buffers (HB1xp67, HB2xp67), which
# the platform's *xp* pattern bars. On r33's tree it put in 3,720 HB2xp67
# in place of 6,522 BUFx2, with fast-corner hold +7.6 ps and slow-corner
# setup TNS -108.6 ns against +8.6 ps and -106.5 ns, each read one corner
# at a time. HB3xp67 and HB4xp67 cost setup (TNS -132.6 ns).
export HOLD_DELAY_CELLS        = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_*

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# The global router counted up to 1,888 overflowing gcells at the west edge
# of the first tile column and did not converge (r18), most of them of
# capacity 0 at the edge of the tile's abstract, which the detailed router
# reaches from the halo. Global routing therefore hands its result on with
# the congestion, and the detailed router judges it.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose
# Layers by resistance: without it, nets of 300 to 600 um out of the west
# column went on M2 and M3 (r34: 601 ps of wire on the core reset's
# place8216 net, 815 ps on an AXI decode net), and the first ECO session
# read setup -876.8 ps on that routing.
export ENABLE_RESISTANCE_AWARE = 1
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
# The platform has no diode cell and the kit no antenna rule. After a
# congested global route, the stage's antenna repair (0 violations) left
# no routes for the last parasitics estimate, which stopped the stage with
# EST-0005 (r31x, r33); the same estimate right after the route works.
export SKIP_ANTENNA_REPAIR = 1

# The detailed router runs to the end. Stopped after its first iteration
# (r19 to r34), it left the ECO rounds parasitics that the next routing did
# not keep, and their hold repair stacked buffers on the counters' read
# multiplexer (r34). With no overflow at global routing it went from 7,877
# violations to 0 in seven iterations, seven minutes on 14 threads (r35).
export DETAILED_ROUTE_END_ITERATION ?= 20
# Signals stay on M7 and below: the global router is handed M8 without
# capacity (grt_layers.tcl), and the detailed router, which takes its layers
# from set_routing_layers, gets M7 back as its top layer (detail_route.tcl).
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_DIR)/detail_route.tcl

# ----------------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------------
export PRE_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_report.tcl
