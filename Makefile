# ============================================================================
# Makefile  Implementation flow of the Whitbyjet-NOC fabric
# ============================================================================

export FLOW_HOME ?= /opt/orfs/flow
export TMPDIR    ?= /tmp
NUM_CORES        ?= 4
PYTHON           ?= python3
BLOCKS            = router_tile noc_fabric
STAGES            = synth floorplan place cts route finish

# The platform overwrites a design's DONT_USE_CELLS, so the list is passed
# on ORFS's command line. DFFHQx4 has no scan twin and stays out.
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

orfs = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
       DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       WORK_HOME=$(CURDIR)/build/$(1) \
       NUM_CORES=$(NUM_CORES) \
       DONT_USE_CELLS='$(DONT_USE_CELLS)'

results = build/$(1)/results/asap7/$(1)/base

.PHONY: all
all: place-router_tile views-router_tile place-noc_fabric

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(if $(filter noc_fabric,$(2)),views-router_tile)
	$$(call orfs,$(2)) $(1)
endef
$(foreach block,$(BLOCKS),$(foreach stage,$(STAGES),$(eval $(call stage_rule,$(stage),$(block)))))

# ----------------------------------------------------------------------------
# Tile views for the top
# ----------------------------------------------------------------------------
# Abstract LEF and Liberty per corner from the placed tile, each corner in a
# session of its own. Sign-off needs the typical view besides the two that
# the top's flow reads.
TILE_VIEWS_DIR = $(CURDIR)/build/router_tile/views
TILE_CORNERS   = slow typical fast
TILE_VIEWS     = $(TILE_VIEWS_DIR)/router_tile.lef \
                 $(foreach corner,$(TILE_CORNERS),$(TILE_VIEWS_DIR)/router_tile_$(corner).lib)

.PHONY: views-router_tile
views-router_tile: $(TILE_VIEWS)

$(TILE_VIEWS) &: $(call results,router_tile)/3_place.odb flow/common/write_views.tcl
	for corner in $(TILE_CORNERS); do \
	    $(call orfs,router_tile) run RUN_SCRIPT=$(CURDIR)/flow/common/write_views.tcl \
	        CORNERS=$$corner VIEWS_DIR=$(TILE_VIEWS_DIR) RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done

$(call results,router_tile)/3_place.odb:
	$(call orfs,router_tile) place

# Core side of the tile from the first synthesis: sqrt(area / 0.54), rounded
# up to the row height of 0.27 um
.PHONY: tile-side
tile-side:
	@awk '/Chip area/ { area = $$NF } END { if (!area) exit 1; \
	    side = sqrt(area / 0.54); rows = int(side / 0.27); if (rows * 0.27 < side) rows++; \
	    printf "cell area %.1f um2, TILE_CORE_SIDE = %.2f\n", area, rows * 0.27 }' \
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
.PHONY: $(addprefix report-,$(BLOCKS))
$(addprefix report-,$(BLOCKS)): report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/common/report_timing.tcl \
	    CORNERS=slow REPORT_STAGE=3_place RUN_LOG_NAME_STEM=report_3_place

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# One repair round on the routed block against sign-off's parasitics
.PHONY: $(addprefix eco-,$(BLOCKS))
$(addprefix eco-,$(BLOCKS)): eco-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/$*/eco.tcl RUN_LOG_NAME_STEM=eco \
	    ECO_PARASITICS_DIR=$(CURDIR)/build/signoff/$*/parasitics

-include model/model.mk
