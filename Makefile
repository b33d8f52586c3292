# ============================================================================
# Makefile  Implementation flow of the Whitbyjet-NOC fabric
# ============================================================================

SHELL             = /bin/bash
.SHELLFLAGS       = -o pipefail -c

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp
NUM_CORES        ?= 4
# The top's ECO routing stops after its eighth iteration at the latest
# (r29 took every wire off and reached 0 violations in its fifth)
ECO_DRT_END_ITERATION ?= 7
# The top's ECO routes only the nets that it changed (r27); r26 took every
# wire off (ECO_REROUTE_ALL = 1), as the first round after a routing capped
# at its first iteration must: r29's left 12,115 violations after five
# iterations on the 9,393 that the first routing left. The top's routing
# now runs to the end, and one round follows it (signoff-top) with every
# wire taken off: routing only the changed nets swung between about 7,000
# and 700 violations (r34 e, r35), and the whole route went from 10,540 to
# 0 in five iterations (r35 b).
ECO_REROUTE_ALL       ?= 0
# Nets whose wires come off before the top's ECO routing, named by a
# DRT-1231 of an earlier attempt on the same database (r27)
ECO_UNROUTE_NETS      ?=
PYTHON           ?= python3
BLOCKS            = router_tile noc_fabric
STAGES            = synth floorplan place cts route finish

# The platform overwrites a design's DONT_USE_CELLS, so the list is passed
# on ORFS's command line. DFFHQx4 has no scan twin and stays out.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# ORFS runs serially: its side products, such as 2_1_floorplan.sdc, have no
# rule of their own, and a parallel or keep-going make stops on them.
orfs = $(MAKE) -j 1 -S --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/build/$(1) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/results/asap7/$(1)/base

.PHONY: all
all: finish-router_tile views-router_tile finish-noc_fabric

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(filter noc_fabric,$(2)),views-router_tile $(if $(filter route finish,$(1)),grt-noc_fabric))
	$$(call orfs,$(2)) $(1)
endef
$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage),$(block)))))

# The top's hold repair runs after its tree stage in a session of its own,
# with both corners (flow/common/hold_repair.tcl). It follows the tree's
# own result, 4_1_cts.odb, which the tree stage brings up to date first: a
# tree built again in a used build folder, with only an order on the tree
# stage, left the older hold stage in place, and global routing read the
# new tree without hold repair (r31x).
.PHONY: hold-noc_fabric
hold-noc_fabric: $(call results,noc_fabric)/4_2_hold.odb

$(call results,noc_fabric)/4_1_cts.odb: cts-noc_fabric ;

$(call results,noc_fabric)/4_2_hold.odb: flow/common/hold_repair.tcl $(call results,noc_fabric)/4_1_cts.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_repair.tcl CORNERS='slow fast' \
	    RUN_LOG_NAME_STEM=4_2_hold

# The top's global routing repairs slew, capacitance and setup on its own
# parasitics, with the slow corner alone: with both corners loaded, the
# divided AXI clock mixes their latencies. On r34's routes the repair took
# setup from -577.1 ps to -68.4 ps (TNS -35.9 ns to -72 ps) and slew
# misses from 1,042 to 18, read at the slow corner on global-routing
# parasitics.
.PHONY: grt-noc_fabric
grt-noc_fabric: $(call results,noc_fabric)/5_1_grt.odb

$(call results,noc_fabric)/5_1_grt.odb: $(call results,noc_fabric)/4_2_hold.odb
	$(call orfs,noc_fabric) grt CORNERS=slow SKIP_INCREMENTAL_REPAIR=0

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# Abstract LEF and Liberty per corner from the routed tile, each corner in a
# session of its own, with the netlist, parasitics, constraints and GDS
# that integration takes. Sign-off needs the typical view besides the two
# that the top's flow reads. TILE_VIEWS_SOURCE = 3_place gives placed views
# with ideal clocks, for trials of the top ahead of the tile's routing.
TILE_VIEWS_DIR    = $(CURDIR)/build/router_tile/views
TILE_VIEWS_SOURCE ?= 6_final
TILE_CORNERS      = slow typical fast
TILE_VIEWS        = $(TILE_VIEWS_DIR)/router_tile.lef \
                    $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS_DIR)/router_tile_$(corner).lib)
TILE_HANDOFF      = $(if $(filter 6_final,$(TILE_VIEWS_SOURCE)),v spef gds sdc)

.PHONY: views-router_tile
views-router_tile: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(call results,router_tile)/$(TILE_VIEWS_SOURCE).odb flow/common/write_views.tcl
	for corner in $(TILE_CORNERS); do \
	    $(call orfs,router_tile) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	        CORNERS=$$corner VIEWS_DIR=$(TILE_VIEWS_DIR) ABSTRACT_SOURCE=$(TILE_VIEWS_SOURCE) \
	        RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	for kind in $(TILE_HANDOFF); do \
	    cp $(call results,router_tile)/6_final.$$kind $(TILE_VIEWS_DIR)/router_tile.$$kind || exit 1; \
	done

$(call results,router_tile)/3_place.odb:
	$(call orfs,router_tile) place

$(call results,router_tile)/6_final.odb:
	$(call orfs,router_tile) finish

# Each flop grows by 0.0729 um2 when scan swaps it for its SDFH twin
SCAN_FLOP_GROWTH = 0.0729

# Core side of the tile from the first synthesis: sqrt(area / 0.54), rounded
# up to the row height of 0.27 um
.PHONY: tile-side
tile-side:
	@awk '/DFFHQN/ { flops += $$1 } /Chip area/ { area = $$NF } END { if (!area || !flops) exit 1; \
	    area += flops * $(SCAN_FLOP_GROWTH); \
	    side = sqrt(area / 0.54); rows = int(side / 0.27); if (rows * 0.27 < side) rows++; \
	    printf "cell area with scan %.1f um2, TILE_CORE_SIDE = %.2f\n", area, rows * 0.27 }' \
	    build/router_tile/reports/asap7/router_tile/base/synth_stat.txt

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
.PHONY: $(addprefix check-floorplan-,$(BLOCKS))
$(addprefix check-floorplan-,$(BLOCKS)): check-floorplan-%:
	$(PYTHON) scripts/check_floorplan.py --block $* $(call results,$*)/3_place.odb

.PHONY: $(addprefix early-,$(BLOCKS))
$(addprefix early-,$(BLOCKS)): early-%:
	signoff run signoff/$*.toml --early $(call results,$*)/3_place.odb

# Slack, worst paths and Vt mix of the placed block at the slow corner
# (REPORT_STAGE=4_cts for the block with its clock tree)
REPORT_STAGE ?= 3_place

.PHONY: $(addprefix report-,$(BLOCKS))
$(addprefix report-,$(BLOCKS)): report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    CORNERS=slow REPORT_STAGE=$(REPORT_STAGE) RUN_LOG_NAME_STEM=report_$(REPORT_STAGE)

# Clock arrivals at the tile pins and the top's registers, and slack, with
# placement estimates and global-routing parasitics (flow/common/
# clock_probe.tcl), one corner a session
PROBE_DB ?= 5_1_grt.odb
PROBE_SDC ?= 3_place.sdc
PROBE_SPEF_DIR ?=

.PHONY: probe-noc_fabric
probe-noc_fabric:
	for corner in slow fast; do \
	    $(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/clock_probe.tcl CORNERS=$$corner \
	        PROBE_DB=$(PROBE_DB) PROBE_SDC=$(PROBE_SDC) PROBE_GRT=$(if $(filter 5_%,$(PROBE_DB)),1,0) \
	        PROBE_SPEF_DIR=$(PROBE_SPEF_DIR) \
	        RUN_LOG_NAME_STEM=probe_$$corner || exit 1; \
	done

# Hold buffers by the path they delay: input ports, top to tile, tile to
# top, tile to tile, scan and the top's own (flow/common/hold_classes.tcl)
HOLD_DB ?= 4_2_hold.odb

.PHONY: $(addprefix hold-classes-,$(BLOCKS))
$(addprefix hold-classes-,$(BLOCKS)): hold-classes-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/hold_classes.tcl HOLD_DB=$(HOLD_DB) \
	    RUN_LOG_NAME_STEM=hold_classes

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# What integration takes of each level, in build/handoff/BLOCK/: GDS,
# abstract LEF, Liberty at the slow, typical and fast corners (each written
# in a session of its own), the final netlist with and without
# physical-only cells, sign-off's SPEF at each corner and the constraints
# of each mode as timed on the final layout (flow/common/write_netlists.tcl).
# The tile's LEF and Liberty are the ones that the top reads.
# The SPEF comes from the level's last sign-off run (build/signoff/BLOCK).
HANDOFF_DIR     = $(CURDIR)/build/handoff
HANDOFF_CORNERS = slow typical fast

.PHONY: views $(addprefix handoff-,$(BLOCKS)) handoff-views-noc_fabric
views: $(addprefix handoff-,$(BLOCKS))

handoff-router_tile: views-router_tile
handoff-noc_fabric: handoff-views-noc_fabric
handoff-views-noc_fabric:
	for corner in $(HANDOFF_CORNERS); do \
	    $(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	        CORNERS=$$corner VIEWS_DIR=$(HANDOFF_DIR)/noc_fabric ABSTRACT_SOURCE=6_final \
	        RUN_LOG_NAME_STEM=handoff_$$corner || exit 1; \
	done

$(addprefix handoff-,$(BLOCKS)): handoff-%:
	mkdir -p $(HANDOFF_DIR)/$*
	$(if $(filter router_tile,$*),cp $(TILE_VIEWS_DIR)/router_tile.lef $(TILE_VIEWS_DIR)/router_tile_*.lib $(HANDOFF_DIR)/$*/)
	cp $(call results,$*)/6_final.gds $(HANDOFF_DIR)/$*/$*.gds
	for mode in func shift; do \
	    $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/write_netlists.tcl HANDOFF_BLOCK_DIR=$(HANDOFF_DIR)/$* \
	        HANDOFF_MODE=$$mode CORNERS=slow RUN_LOG_NAME_STEM=handoff_$$mode || exit 1; \
	done
	for corner in SS TT FF; do \
	    cp $(SIGNOFF_OUT)/$*/parasitics/$$corner.spef $(HANDOFF_DIR)/$*/$*_$$corner.spef || exit 1; \
	done
	ls -l $(HANDOFF_DIR)/$*

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# A round of repairs on the routed block (flow/common/eco.tcl), against
# sign-off's own extraction of it, ahead of the final report and the GDS.
# The round reads 6_final.odb (kept as 6_eco_input.odb) and writes
# 6_1_fill.odb, from which the final report and the GDS are built again.
# The tile buffers its scan outputs, which the restitch of r17 left on
# their last flops, and repairs slew, setup and hold, with both corners
# loaded, since it has no generated clock: in r22, the slew repair alone
# took hold from +6.80 to -7.26 ps. The top repairs hold with
# the fast corner alone (a divided clock mixes the latencies of several
# corners) and keeps the new guides; its last session repairs slew and
# setup with the slow corner and routes. Setup joined it in r26, where the
# registered events crossing from the strips to the counters read -288 ps
# at global routing. In r27 a first session, at the slow corner, shortens
# the clock delay chains whose registers came out late once routed
# (flow/common/clock_trim.tcl) and lists the hold buffers on paths with
# under 50 ps of setup slack; the hold session removes those of them that
# the fast corner no longer needs before it repairs hold.
ECO_DIR = build/eco
# A strip may come up to 40 ps before its own tile's registers: port skew
# allows 45 ps about the mean of the port registers, and strip 0's one
# delay stage (57 ps) stood 18 ps above that before (r29).
CLOCK_TRIM_EARLY_PS ?= 40
eco_settings = ECO_PARASITICS_DIR=$(CURDIR)/$(ECO_DIR)/$(1)/parasitics \
               ECO_PORT_BUFFER_CELL=BUFx4_ASAP7_75t_R ECO_SLEW_MARGIN=10 ECO_CAP_MARGIN=10 \
               ECO_SETUP_MARGIN=15 ECO_HOLD_MARGIN=5 ECO_HOLD_MAX_BUFFER_PERCENT=10 \
               ECO_PORT_DRIVER=BUFx4_ASAP7_75t_R ECO_PORT_LOAD=4 ECO_GLOBAL_ROUTE_ARGS=-allow_congestion

.PHONY: $(addprefix eco-,$(BLOCKS)) $(addprefix eco-parasitics-,$(BLOCKS))
$(addprefix eco-parasitics-,$(BLOCKS)): eco-parasitics-%:
	signoff run signoff/$*.toml --only parasitics --out $(ECO_DIR)/$*

eco-router_tile: eco-parasitics-router_tile
	cp $(call results,router_tile)/6_final.odb $(call results,router_tile)/6_eco_input.odb
	$(call orfs,router_tile) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco \
	    $(call eco_settings,router_tile) ECO_STEPS='port_buffers design setup hold' \
	    ECO_PORT_BUFFERS='scan_out*' ECO_ROUTE=1 \
	    ECO_INPUT=$(CURDIR)/$(call results,router_tile)/6_eco_input.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,router_tile)/6_1_fill.odb
	$(call orfs,router_tile) do-6_report do-gds

eco-noc_fabric: eco-parasitics-noc_fabric
	cp $(call results,noc_fabric)/6_final.odb $(call results,noc_fabric)/6_eco_input.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_trim \
	    $(call eco_settings,noc_fabric) CORNERS=slow ECO_STEPS='clock_trim hold_list' ECO_ROUTE=0 \
	    CLOCK_TRIM_EARLY_PS=$(CLOCK_TRIM_EARLY_PS) \
	    ECO_HOLD_LIST=$(CURDIR)/$(ECO_DIR)/noc_fabric/hold_list.txt ECO_HOLD_LIST_SLACK=50 \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_input.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_trim.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_hold \
	    $(call eco_settings,noc_fabric) CORNERS=fast ECO_STEPS='unhold hold port_buffers' \
	    ECO_HOLD_UNCERTAINTY_PINS='u_tile_*/clk' ECO_HOLD_UNCERTAINTY=20 \
	    ECO_HOLD_LIST=$(CURDIR)/$(ECO_DIR)/noc_fabric/hold_list.txt ECO_UNHOLD_MARGIN=8 \
	    ECO_PORT_BUFFERS='scan_out*' ECO_ROUTE=0 \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_trim.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_hold.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_route \
	    $(call eco_settings,noc_fabric) CORNERS=slow ECO_STEPS='design setup hold' ECO_ROUTE=1 \
	    ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) ECO_DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) \
	    ECO_UNROUTE_NETS='$(ECO_UNROUTE_NETS)' \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_hold.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_1_fill.odb
	$(call orfs,noc_fabric) do-6_report do-gds

# The fast session's steps: hold, after clock_vt where a strip's branch
# stays late (ECO_CLOCK_VT_ROOTS names its feed buffer)
ECO_REPAIR_FAST_STEPS ?= hold
# The slow session's steps: slew_midpoints first, a repeater halfway along
# the routed path of each load over ECO_MIDPOINT_SLEW_PS on a net of over
# ECO_MIDPOINT_MIN_UM of wire (r31 and r32: nets routed 187 to 327 um round
# the tiles, which repair_design's Steiner estimate did not see); or
# buffer_loads first where ECO_BUFFER_LOADS names loads of routed nets to be
# buffered by hand (pin, x and y in um)
ECO_REPAIR_SLOW_STEPS ?= slew_midpoints design setup hold
ECO_BUFFER_LOADS      ?=
# 10% under Liberty's 320 ps, as ECO_SLEW_MARGIN leaves for repair_design
ECO_MIDPOINT_SLEW_PS  ?= 288
ECO_MIDPOINT_MIN_UM   ?= 150
# Register clock pins that the slow session repairs against a larger setup
# uncertainty (ps), where routing took back what a repair read (DR-48)
ECO_SETUP_UNCERTAINTY_PINS ?=
ECO_SETUP_UNCERTAINTY      ?= 30
# A Tcl file of hand ECO lists for the fast session (clone, reconnect and
# remove steps), such as flow/noc_fabric/eco_display_link.tcl
ECO_REPAIR_FAST_SETTINGS ?=
ECO_REPAIR_SLOW_SETTINGS ?=
# Options added to the slow session's setup repair
ECO_SETUP_ARGS           ?=
ECO_CLOCK_VT_ROOTS    ?=
ECO_CLOCK_VT_CELLS    ?=
# The clock cells' flavour after clock_vt: SL, or L where a branch came out
# early (r32)
ECO_CLOCK_VT_FLAVOR   ?= SL

# A second round on the routed top with its own fresh extraction: hold at
# the fast corner, then slew, setup and slow-corner hold, and routing of
# what changed. The first round's hold session times nets that its clock
# trim merged on the older extraction (DR-29); this round sees them routed.
.PHONY: eco-repair-noc_fabric
eco-repair-noc_fabric: eco-parasitics-noc_fabric
	cp $(call results,noc_fabric)/6_final.odb $(call results,noc_fabric)/6_eco_input.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_repair_hold \
	    $(call eco_settings,noc_fabric) CORNERS=fast ECO_STEPS='$(ECO_REPAIR_FAST_STEPS)' ECO_ROUTE=0 \
	    ECO_CLOCK_VT_ROOTS='$(ECO_CLOCK_VT_ROOTS)' ECO_CLOCK_VT_CELLS='$(ECO_CLOCK_VT_CELLS)' \
	    ECO_CLOCK_VT_FLAVOR=$(ECO_CLOCK_VT_FLAVOR) \
	    ECO_SETTINGS='$(ECO_REPAIR_FAST_SETTINGS)' \
	    ECO_HOLD_UNCERTAINTY_PINS='u_tile_*/clk' ECO_HOLD_UNCERTAINTY=20 \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_input.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_repair_hold.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_repair_route \
	    $(call eco_settings,noc_fabric) CORNERS=slow ECO_STEPS='$(ECO_REPAIR_SLOW_STEPS)' ECO_ROUTE=1 \
	    ECO_BUFFER_LOADS='$(ECO_BUFFER_LOADS)' ECO_SETTINGS='$(ECO_REPAIR_SLOW_SETTINGS)' ECO_SETUP_ARGS='$(ECO_SETUP_ARGS)' \
	    ECO_MIDPOINT_SLEW_PS=$(ECO_MIDPOINT_SLEW_PS) ECO_MIDPOINT_MIN_UM=$(ECO_MIDPOINT_MIN_UM) \
	    ECO_SETUP_UNCERTAINTY_PINS='$(ECO_SETUP_UNCERTAINTY_PINS)' ECO_SETUP_UNCERTAINTY=$(ECO_SETUP_UNCERTAINTY) \
	    ECO_REROUTE_ALL=$(ECO_REROUTE_ALL) ECO_DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_repair_hold.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_1_fill.odb
	$(call orfs,noc_fabric) do-6_report do-gds

# A second round on the routed top: a hold buffer before each input that
# flat timing read under 5 ps at the fast corner, where sign-off passed
# (flow/noc_fabric/eco_flat_hold.tcl, on r36's database), then the fast
# corner's hold repair; the slow session's hold repair and the routing of
# the changed nets follow
ECO_FLAT_HOLD_SETTINGS = $(CURDIR)/flow/noc_fabric/eco_flat_hold.tcl
.PHONY: eco-flat-hold-noc_fabric
eco-flat-hold-noc_fabric:
	$(MAKE) -j 1 eco-repair-noc_fabric ECO_REPAIR_FAST_STEPS='buffer_loads hold' \
	    ECO_REPAIR_FAST_SETTINGS=$(ECO_FLAT_HOLD_SETTINGS) ECO_REPAIR_SLOW_STEPS=hold \
	    ECO_REROUTE_ALL=0 ECO_DRT_END_ITERATION=20

# Clock cells of the branches that ECO_CLOCK_VT_ROOTS names, and the cells
# of ECO_CLOCK_VT_CELLS, swapped to their SLVT twins on the routed top, with
# no new wire (r30: strips 4 and 0 stood up to 54 ps after the port
# registers' mean, behind feeds that detour round their tiles)
.PHONY: eco-clock-vt-noc_fabric
eco-clock-vt-noc_fabric: eco-parasitics-noc_fabric
	cp $(call results,noc_fabric)/6_final.odb $(call results,noc_fabric)/6_eco_input.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_clock_vt \
	    $(call eco_settings,noc_fabric) CORNERS=slow ECO_STEPS=clock_vt ECO_ROUTE=1 \
	    ECO_CLOCK_VT_ROOTS='$(ECO_CLOCK_VT_ROOTS)' ECO_CLOCK_VT_CELLS='$(ECO_CLOCK_VT_CELLS)' \
	    ECO_CLOCK_VT_FLAVOR=$(ECO_CLOCK_VT_FLAVOR) \
	    ECO_DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_input.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_1_fill.odb
	$(call orfs,noc_fabric) do-6_report do-gds

# A functional repair on the routed top: the pins of ECO_RECONNECT move to
# the nets named, and the changed nets are routed again (r27: a counter bit
# that the scan restitch had handed the new end of chain 32)
ECO_RECONNECT ?=
.PHONY: eco-reconnect-noc_fabric
eco-reconnect-noc_fabric:
	cp $(call results,noc_fabric)/6_final.odb $(call results,noc_fabric)/6_eco_input.odb
	$(call orfs,noc_fabric) run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=6_eco_reconnect \
	    $(call eco_settings,noc_fabric) CORNERS=slow ECO_STEPS=reconnect ECO_RECONNECT='$(ECO_RECONNECT)' \
	    ECO_ROUTE=1 ECO_DRT_END_ITERATION=$(ECO_DRT_END_ITERATION) \
	    ECO_INPUT=$(CURDIR)/$(call results,noc_fabric)/6_eco_input.odb \
	    ECO_OUTPUT=$(CURDIR)/$(call results,noc_fabric)/6_1_fill.odb
	$(call orfs,noc_fabric) do-6_report do-gds

# Inner nets named after a port, renamed on a routed database that an ECO
# round wrote before the rename joined eco.tcl (r27)
.PHONY: $(addprefix port-net-names-,$(BLOCKS))
$(addprefix port-net-names-,$(BLOCKS)): port-net-names-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/port_net_names.tcl \
	    PORT_NET_NAMES_DB=$(CURDIR)/$(call results,$*)/6_1_fill.odb RUN_LOG_NAME_STEM=port_net_names
	$(call orfs,$*) do-6_report do-gds

# ----------------------------------------------------------------------------
# Project measurements
# ----------------------------------------------------------------------------
# What sign-off does not measure: scan shift through every chain, the
# four-state reset simulation, flat timing, cell shares, power ratios and
# the IR map at 1.25 times full load. Each exits non-zero on a miss.
MEASURE_STAGE ?= 6_final
SIGNOFF_OUT    = build/signoff

.PHONY: measure scan-shift-router_tile scan-shift-noc_fabric xcheck
measure: scan-shift-router_tile scan-shift-noc_fabric xcheck shares-router_tile shares-noc_fabric \
         flat-timing power-ratios power-instances ir-map

scan-shift-router_tile:
	$(PYTHON) scripts/scan_shift_sim.py --top router_tile \
	    --netlist $(call results,router_tile)/$(MEASURE_STAGE).v \
	    --chains build/router_tile/reports/asap7/router_tile/base/scan_chains.rpt

scan-shift-noc_fabric:
	$(PYTHON) scripts/scan_shift_sim.py --top noc_fabric \
	    --netlist $(call results,noc_fabric)/$(MEASURE_STAGE).v $(call results,router_tile)/$(MEASURE_STAGE).v \
	    --chains build/noc_fabric/reports/asap7/noc_fabric/base/scan_chains.rpt \
	    --tile-chains build/router_tile/reports/asap7/router_tile/base/scan_chains.rpt

xcheck:
	$(PYTHON) scripts/reset_xcheck.py

# SLVT share and share of flops behind clock gates
.PHONY: shares-router_tile shares-noc_fabric
shares-router_tile:
	$(PYTHON) scripts/cell_shares.py $(call results,router_tile)/$(MEASURE_STAGE).odb

shares-noc_fabric:
	$(PYTHON) scripts/cell_shares.py $(call results,noc_fabric)/$(MEASURE_STAGE).odb \
	    --macro $(call results,router_tile)/$(MEASURE_STAGE).odb

# Flat timing of the top through its tiles, from sign-off's netlists and
# parasitics, one mode and corner a session, each mode with its own
# constraints. Every corner runs even when one misses.
FLAT_CORNERS      = slow fast
FLAT_MODES        = func shift
flat_library_slow = WC_NLDM_LIB_FILES
flat_library_fast = BC_NLDM_LIB_FILES
flat_libraries    = $(shell $(call orfs,router_tile) print-$(flat_library_$(1)) | sed -n 's/^$(flat_library_$(1)): //p')

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_CORNERS))
flat-timing:
	status=0; for corner in $(FLAT_CORNERS); do \
	    $(MAKE) --no-print-directory flat-timing-$$corner || status=1; \
	done; exit $$status

$(addprefix flat-timing-,$(FLAT_CORNERS)): flat-timing-%:
	status=0; for mode in $(FLAT_MODES); do \
	    FLAT_MODE=$$mode FLAT_CORNER=$* FLAT_LIB_FILES='$(call flat_libraries,$*)' \
	        timeout 3600 sta -no_init -no_splash -threads $(NUM_CORES) -exit scripts/flat_timing.tcl || status=1; \
	done; exit $$status

# Power of the three workloads from sign-off's power check; the tile's
# runs come first, since the top counts each tile at its own figure
# Each sign-off power run takes at most four cores: a make signoff with
# NUM_CORES = 14 stopped here on -j 14 (r33)
POWER_JOBS = $(shell n=$(NUM_CORES); echo $$(( n < 4 ? n : 4 )))
.PHONY: power-ratios
power-ratios:
	$(PYTHON) scripts/power_ratios.py router_tile -j $(POWER_JOBS)
	$(PYTHON) scripts/power_ratios.py noc_fabric -j $(POWER_JOBS)

# The same ratios with each tile instance replayed on the tile's netlist
# from its own pins in the fabric bench, and the top's own cells from the
# runs of power-ratios
.PHONY: power-instances
power-instances:
	$(PYTHON) scripts/instance_power.py --netlist $(call results,router_tile)/$(MEASURE_STAGE).v -j $(NUM_CORES)

# Static drop at 1.25 times full load, from sign-off's drop maps
.PHONY: ir-map
ir-map:
	$(PICTURE_PYTHON) scripts/ir_map.py

# Static drop of the top's grid on its floorplan, an estimate for choosing
# the grid (scripts/grid_whatif.tcl); GRID_PDN builds another grid in its
# place, for a comparison
GRID_DB  ?= $(call results,noc_fabric)/2_floorplan.odb
GRID_OUT ?= build/grid_whatif
GRID_PDN ?=

.PHONY: grid-whatif
grid-whatif:
	mkdir -p $(GRID_OUT)
	$(PYTHON) -c 'import sys, tomllib; sources = tomllib.load(open("signoff/noc_fabric.bumps.toml", "rb"))["power"]["sources"]; \
	    [print(net, x, y) for net, points in sources.items() for _, x, y in points]' > $(GRID_OUT)/sources.txt
	GRID_DB=$(GRID_DB) GRID_SOURCES=$(GRID_OUT)/sources.txt GRID_OUT=$(GRID_OUT) GRID_PDN=$(GRID_PDN) \
	    PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
	    timeout 900 openroad -no_init -no_splash -threads 2 -exit scripts/grid_whatif.tcl

# Bump feed points of the top's mesh, for sign-off's drop analysis
.PHONY: bumps
bumps:
	$(PYTHON) scripts/bump_sources.py $(call results,noc_fabric)/2_floorplan.odb signoff/noc_fabric.bumps.toml

# The scripts on their committed bad inputs, each of which must fail
.PHONY: test-measure
test-measure:
	tests/cases/flat/run.sh
	PYTHON_EXE=$(PICTURE_PYTHON) tests/cases/ir/run.sh
	! $(PYTHON) scripts/cell_shares.py tests/cases/shares/slvt_heavy.def
	! $(PYTHON) scripts/cell_shares.py tests/cases/shares/ungated_flops.def
	! $(PYTHON) scripts/cell_shares.py tests/cases/shares/taps_only.def
	! $(PYTHON) scripts/power_ratios.py noc_fabric --dry-run --reports tests/cases/power/idle_heavy \
	    --work build/power/cases
	! $(PYTHON) scripts/instance_power.py --measured tests/cases/power/missing_tile \
	    --top-reports tests/cases/power/missing_tile --top-odb tests/cases/power/missing_tile/top_database.txt \
	    --work build/power_instances/cases

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Every level from a clean checkout to GDS, the sign-off command on each,
# then the project's own measurements. It takes hours and runs outside CI.
# The top's first ECO round takes every wire off, since the first routing
# stops after one iteration. Its clock trim then rests on wires that the
# round replaces, so a second round trims again on the final routing and
# routes only what it changed, and a third repairs on that round's own
# extraction. Routing every wire again after the last trim moved strip 0's
# registers 80 ps late (r29, DR-42).
#
# Once the tile's views are written, its sign-off run goes beside the top's
# build (signoff-streams): in one line the two took over seven hours at 14
# cores, the tile's run alone 30 to 40 minutes (r33). The tile's run takes
# SIGNOFF_TILE_CORES, the top's build the rest.
SIGNOFF_TILE_CORES ?= 4
top_cores = $(shell n=$(NUM_CORES); t=$(SIGNOFF_TILE_CORES); echo $$(( n > t ? n - t : 1 )))
.PHONY: signoff signoff-streams signoff-tile-run signoff-top
signoff:
	$(MAKE) finish-router_tile
	$(MAKE) eco-router_tile
	$(MAKE) views-router_tile
	$(MAKE) -j 2 signoff-streams
	$(MAKE) -j 1 -k measure

signoff-streams: signoff-tile-run signoff-top

signoff-tile-run:
	signoff run signoff/router_tile.toml -j $(SIGNOFF_TILE_CORES)

signoff-top:
	$(MAKE) -j 1 finish-noc_fabric NUM_CORES=$(top_cores)
	$(MAKE) -j 1 eco-noc_fabric ECO_REROUTE_ALL=1 ECO_DRT_END_ITERATION=20 NUM_CORES=$(top_cores)
	$(MAKE) -j 1 eco-flat-hold-noc_fabric NUM_CORES=$(top_cores)
	signoff run signoff/noc_fabric.toml -j $(NUM_CORES)

# ----------------------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------------------
# Cells coloured by function over each placed block, and its cell density.
# The first group that matches a cell takes it. KLayout draws, so the
# pictures need a Python with its module ($PYTHON_EXE).
PICTURES_DIR   = runs/pictures
PICTURE_PYTHON = $(or $(PYTHON_EXE),python3)

router_tile_groups = --group 'clock gates=master:^ICG' \
                     --group 'north input=^g_input\[0\]' --group 'east input=^g_input\[1\]' \
                     --group 'south input=^g_input\[2\]' --group 'west input=^g_input\[3\]' \
                     --group 'local input=^g_input\[4\]' --group 'output ports=^g_output' \
                     --group 'allocator=^u_switch_allocator' --group 'display stage=^u_display_stage'
noc_fabric_groups  = --group 'clock gates=master:^ICG' --group 'activity counters=^u_counters' \
                     --group 'AXI slave=^u_axi_slave' --group 'local retiming=^u_local_' \
                     --group 'display input=^u_display_' --group 'sideband=^gen_sideband' \
                     --group 'resets=reset_sync|_rst_n' --group 'port buffers=^(input|output)[0-9]'

.PHONY: pictures
pictures: $(foreach block,$(BLOCKS),$(PICTURES_DIR)/$(block)_placed.png $(PICTURES_DIR)/$(block)_density.png)

define picture_rules
$(PICTURES_DIR)/$(1)_placed.png: $(call results,$(1))/3_place.odb scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py $$< $$@ $($(1)_groups)

$(PICTURES_DIR)/$(1)_density.png: $(call results,$(1))/3_place.odb scripts/layout_picture.py
	$(PICTURE_PYTHON) scripts/layout_picture.py --view density $$< $$@
endef
$(foreach block,$(BLOCKS),$(eval $(call picture_rules,$(block))))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# make ci runs every part below at once, each with a pinned thread count and
# a log of its own in build/ci/logs. The tile runs through global placement.
# The top has no placed tile in CI: its synthesis reads the tile's RTL as a
# black box, and its floorplan places an abstract of the tile's floorplan.
CI_DIR       = build/ci
CI_FUNCTION ?= lock,design,bench,mutants,coverage
CI_JOBS      = 12
CI_THREADS   = 4
CI_SIGNOFF   = signoff run -j 3

ci_results = $(CI_DIR)/$(1)/results/asap7/$(1)/base
ci_orfs    = $(MAKE) -j 1 -S --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
             WORK_HOME=$(CURDIR)/$(CI_DIR)/$(1) \
             NUM_CORES=$(CI_THREADS) \
             DONT_USE_CELLS='$(DONT_USE_CELLS)' \
             SKIP_REPORT_METRICS=1 \
             FABRIC_TILE=rtl \
             TILE_VIEWS_DIR=$(CURDIR)/$(CI_DIR)/router_tile/views

CI_TILE_PLACED = $(call ci_results,router_tile)/3_3_place_gp.odb
CI_TOP_NETLIST = $(call ci_results,noc_fabric)/1_2_yosys.v
CI_TOP_PLAN    = $(call ci_results,noc_fabric)/2_floorplan.odb

# One part, its output in its own log. The log's end is shown on failure.
#   $(1) part  $(2) command
define ci_part
@mkdir -p $(CI_DIR)/logs
@start=$$(date +%s); \
if ( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1; then \
    echo "pass  $(1) ($$(( $$(date +%s) - start )) s)"; \
else \
    tail -n 25 $(CI_DIR)/logs/$(1).log; \
    echo "FAIL  $(1) ($$(( $$(date +%s) - start )) s), log in $(CI_DIR)/logs/$(1).log"; \
    exit 1; \
fi
endef

# A check on a bad input, which must fail with the expected message
#   $(1) case  $(2) command  $(3) message
define ci_bad_input
@mkdir -p $(CI_DIR)/logs
@if ( $(2) ) > $(CI_DIR)/logs/$(1).log 2>&1; then \
    echo "FAIL  $(1): the bad input passed, log in $(CI_DIR)/logs/$(1).log"; \
    exit 1; \
elif ! grep -q '$(3)' $(CI_DIR)/logs/$(1).log; then \
    tail -n 25 $(CI_DIR)/logs/$(1).log; \
    echo "FAIL  $(1): failed without '$(3)', log in $(CI_DIR)/logs/$(1).log"; \
    exit 1; \
else \
    echo "pass  $(1): $$(grep -m 1 '$(3)' $(CI_DIR)/logs/$(1).log)"; \
fi
endef

# ci_flow_checks.tcl in the block's flow, one mode a session
#   $(1) block  $(2) database  $(3) SDC  $(4) mode  $(5) checks  $(6) log name
ci_checks = $(call ci_orfs,$(1)) run NUM_CORES=1 CORNERS=slow \
            RUN_SCRIPT=$(CURDIR)/scripts/ci_flow_checks.tcl RUN_LOG_NAME_STEM=$(6) \
            CHECK_DESIGN=$(CURDIR)/$(2) CHECK_SDC=$(CURDIR)/$(3) CHECK_MODE=$(4) CHECKS='$(5)'

.PHONY: ci ci-parts
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(CI_JOBS) ci-parts; \
	status=$$?; \
	elapsed=$$(( $$(date +%s) - start )); \
	echo "make ci: $$(( elapsed / 60 )) min $$(( elapsed % 60 )) s, $$( (( status )) && echo FAIL || echo PASS)"; \
	exit $$status

ci-parts: ci-model $(addprefix ci-function-,$(BLOCKS)) \
          $(addprefix ci-early-,$(BLOCKS)) \
          $(addprefix ci-floorplan-,$(BLOCKS)) \
          ci-checks-router_tile-func ci-checks-router_tile-shift \
          ci-checks-noc_fabric-func ci-checks-noc_fabric-shift \
          ci-bad-unconstrained ci-bad-shift-held ci-bad-unmatched ci-bad-macros ci-bad-supply ci-bad-floorplan \
          ci-grid ci-bad-grid ci-bad-grid-sparse \
          ci-measure-cases

# Function
.PHONY: $(addprefix ci-function-,$(BLOCKS))
$(addprefix ci-function-,$(BLOCKS)): ci-function-%:
	$(call ci_part,function-$*,$(CI_SIGNOFF) signoff/$*.toml --only $(CI_FUNCTION) --out $(CI_DIR)/$*_bench)

# Reference model: its own tests, and the bench data it generated
.PHONY: ci-model
ci-model:
	$(call ci_part,model,$(PYTHON) model/test_noc_model.py && $(PYTHON) model/noc_model.py --check tests/cases/bench)

# Tile through global placement, and its abstract for the top
.PHONY: ci-tile-floorplan ci-tile-place ci-tile-abstract
ci-tile-floorplan:
	$(call ci_part,tile-floorplan,$(call ci_orfs,router_tile) floorplan)

ci-tile-place: ci-tile-floorplan
	$(call ci_part,tile-place,$(call ci_orfs,router_tile) 3_3_place_gp)

# The abstract is written again only for a newer floorplan, since the top's
# flow starts over from synthesis on a newer abstract
CI_TILE_ABSTRACT = $(CI_DIR)/router_tile/views/router_tile.lef

ci-tile-abstract: ci-tile-floorplan
	$(call ci_part,tile-abstract,test $(CI_TILE_ABSTRACT) -nt $(call ci_results,router_tile)/2_floorplan.odb || \
	    $(call ci_orfs,router_tile) run \
	    RUN_SCRIPT=$(CURDIR)/flow/common/write_abstract.tcl RUN_LOG_NAME_STEM=abstract \
	    ABSTRACT_SOURCE=2_floorplan VIEWS_DIR=$(CURDIR)/$(CI_DIR)/router_tile/views)

# Top synthesis and floorplan
.PHONY: ci-top-synth ci-top-floorplan
ci-top-synth:
	$(call ci_part,top-synth,$(call ci_orfs,noc_fabric) $(CURDIR)/$(CI_TOP_NETLIST))

ci-top-floorplan: ci-top-synth ci-tile-abstract
	$(call ci_part,top-floorplan,$(call ci_orfs,noc_fabric) floorplan)

# Constraints, endpoints, macros and supplies
.PHONY: ci-checks-router_tile-func ci-checks-router_tile-shift ci-checks-noc_fabric-func ci-checks-noc_fabric-shift
ci-checks-router_tile-func: ci-tile-place
	$(call ci_part,checks-router_tile-func,$(call ci_checks,router_tile,$(CI_TILE_PLACED),constraints/router_tile.func.sdc,func,sdc endpoints macros supply,checks_func))

ci-checks-router_tile-shift: ci-tile-place
	$(call ci_part,checks-router_tile-shift,$(call ci_checks,router_tile,$(CI_TILE_PLACED),constraints/router_tile.shift.sdc,shift,sdc endpoints,checks_shift))

# The top's endpoints wait for the tile's timing view, which CI lacks
ci-checks-noc_fabric-func: ci-top-floorplan
	$(call ci_part,checks-noc_fabric-func,$(call ci_checks,noc_fabric,$(CI_TOP_PLAN),constraints/noc_fabric.func.sdc,func,sdc macros supply,checks_func))

ci-checks-noc_fabric-shift: ci-top-floorplan
	$(call ci_part,checks-noc_fabric-shift,$(call ci_checks,noc_fabric,$(CI_TOP_PLAN),constraints/noc_fabric.shift.sdc,shift,sdc,checks_shift))

# Early sign-off of the constraints and taps
.PHONY: $(addprefix ci-early-,$(BLOCKS))
ci-early-router_tile: ci-tile-place
	$(call ci_part,early-router_tile,$(CI_SIGNOFF) signoff/router_tile.toml --early $(CI_TILE_PLACED) --out $(CI_DIR)/router_tile_early)

ci-early-noc_fabric: ci-top-synth
	$(call ci_part,early-noc_fabric,$(CI_SIGNOFF) signoff/noc_fabric.toml --early $(CI_TOP_NETLIST) --out $(CI_DIR)/noc_fabric_early)

# Floorplan rules
.PHONY: $(addprefix ci-floorplan-,$(BLOCKS))
ci-floorplan-router_tile: ci-tile-place
	$(call ci_part,floorplan-router_tile,$(PYTHON) scripts/check_floorplan.py --block router_tile $(CI_TILE_PLACED))

ci-floorplan-noc_fabric: ci-top-floorplan
	$(call ci_part,floorplan-noc_fabric,$(PYTHON) scripts/check_floorplan.py --block noc_fabric --unstitched $(CI_TOP_PLAN))

# Bad inputs under tests/cases
.PHONY: ci-bad-unconstrained ci-bad-shift-held ci-bad-unmatched ci-bad-macros ci-bad-supply ci-bad-floorplan
ci-bad-unconstrained: ci-tile-place
	$(call ci_bad_input,bad-unconstrained,$(call ci_checks,router_tile,$(CI_TILE_PLACED),tests/cases/flow/router_tile_unconstrained.sdc,func,endpoints,bad_unconstrained),FAIL  endpoints)

ci-bad-shift-held: ci-tile-place
	$(call ci_bad_input,bad-shift-held,$(call ci_checks,router_tile,$(CI_TILE_PLACED),tests/cases/flow/router_tile_shift_held.sdc,shift,endpoints,bad_shift_held),FAIL  endpoints)

ci-bad-unmatched: ci-tile-place
	$(call ci_bad_input,bad-unmatched,$(call ci_checks,router_tile,$(CI_TILE_PLACED),tests/cases/flow/router_tile_unmatched.sdc,func,sdc,bad_unmatched),FAIL  sdc names)

ci-bad-macros:
	$(call ci_bad_input,bad-macros,$(call ci_checks,router_tile,tests/cases/flow/misplaced_macros.def,,func,macros,bad_macros) \
	    CHECK_LEFS=$(CURDIR)/tests/cases/flow/spare_block.lef,FAIL  macros)

ci-bad-supply:
	$(call ci_bad_input,bad-supply,$(call ci_checks,router_tile,tests/cases/flow/floating_supply.def,,func,supply,bad_supply),FAIL  supply pins)

ci-bad-floorplan:
	$(call ci_bad_input,bad-floorplan,$(PYTHON) scripts/check_floorplan.py --block router_tile tests/cases/floorplan/router_tile_bad_pins.def,FAIL  pin sides)

# The top's grid on CI's floorplan: the committed grid within the what-if's
# budget, r21's grid far over it, and a sparse M8 mesh just over it
.PHONY: ci-grid ci-bad-grid ci-bad-grid-sparse
ci-grid: ci-top-floorplan
	$(call ci_part,grid,$(MAKE) --no-print-directory grid-whatif GRID_DB=$(CI_TOP_PLAN) GRID_OUT=$(CI_DIR)/grid)

ci-bad-grid: ci-top-floorplan
	$(call ci_bad_input,bad-grid,$(MAKE) --no-print-directory grid-whatif GRID_DB=$(CI_TOP_PLAN) GRID_OUT=$(CI_DIR)/bad_grid \
	    GRID_PDN=$(CURDIR)/tests/cases/grid/pdn_r21.tcl,GRID_WHATIF VDD .* FAIL)

ci-bad-grid-sparse: ci-top-floorplan
	$(call ci_bad_input,bad-grid-sparse,$(MAKE) --no-print-directory grid-whatif GRID_DB=$(CI_TOP_PLAN) GRID_OUT=$(CI_DIR)/bad_grid_sparse \
	    GRID_PDN=$(CURDIR)/tests/cases/grid/pdn_sparse_m8.tcl,GRID_WHATIF VDD .* FAIL)

# The measurement scripts on their good and bad cases
.PHONY: ci-measure-cases
ci-measure-cases:
	$(call ci_part,measure-cases,$(MAKE) --no-print-directory test-measure)

-include model/model.mk
