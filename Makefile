# Buru-TLAS build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 4
TILE_COUNT ?= 12

export PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
export NUM_CORES
export TILE_COUNT
export TMPDIR := /tmp

# Synthesis through the flow scripts
# The platform maps flops to DFFHQx4, which has no scan twin, so bar it here where it overrides the platform's list
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile FLOW_HOME=$(FLOW_HOME) PLATFORM=asap7 \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(SYNTH_DONT_USE)'
OPENROAD = openroad -exit -no_init -threads $(NUM_CORES)

RTL := $(wildcard rtl/*.sv)
COMMON := flow/common/setup.tcl

# Stage signatures
# A stage reruns when the content of its scripts, sources or settings changes, not their dates, so that a new checkout
# beside a kept build folder skips what is unchanged. Each stage's .sig file is rewritten only when its hash changes.
# A level's settings count only where the level sets them, since a prerequisite inherits the settings of the target
# that asks for it. The rule runs under make -n too, so that a dry run shows what would run.
LEVEL_SETTINGS := LEVEL DESIGN_NAME MACRO_LEFS MACRO_LIBS_SS MACRO_LIBS_TT MACRO_LIBS_FF ROUTING_LAYERS PLACE_DENSITY \
  ROUTABILITY_DRIVEN SCAN_CHAINS SYNTH_DONT_USE NUM_CORES
TOP_SETTINGS := $(LEVEL_SETTINGS) TILE_COUNT GRT_CONGESTION_ITERATIONS GRT_UPPER_LAYERS GRT_SLEW_MARGIN GRT_HOLD_MARGIN \
  DRT_END_ITERATION RING_ECO_END_ITERATION ECO_ALLOW_REMAINING
# The routing and ECO stages read these settings from the environment. A shell's own values never reach a stage: each
# level exports what it sets, and the stages from global route on count them in their signatures at both levels
ROUTE_SETTINGS := GRT_CONGESTION_ITERATIONS GRT_UPPER_LAYERS GRT_SLEW_MARGIN GRT_HOLD_MARGIN GRT_REPAIR \
  DRT_END_ITERATION RING_ECO_END_ITERATION ECO_ALLOW_REMAINING ECO_HOLD_MARGIN
unexport $(ROUTE_SETTINGS) ECO_PHASE ECO_SOURCE ECO_HOLD_PHASE ECO_HOLD_SOURCE ECO_TIMING_SOURCE ECO_TIMING_SPEF \
  ECO_TIMING_ESTIMATE RING_ECO_SOURCE RING_ECO_ROUTE CORNERS VIEW_SOURCE ECO_CLOSE_PHASE ECO_CLOSE_STOP ECO_REPEAT_STOP \
  ECO_REPEAT_SCOPE ECO_REPAIR_STOP \
  ECO_REPAIR_SCOPE BUILD_DIR

.PHONY: FORCE
FORCE:

# A third argument names settings that count for that stage only
define stage_signature
$(1).sig: FORCE
	+@python3 scripts/signature.py $$@ $(2) -- $$(foreach setting,$$(SIGNATURE_SETTINGS) $(3),$$(setting)=$$($$(setting)))
endef

# Kit macro views
KIT_LEF := $(PLATFORM_DIR)/lef
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM
SRAMS := fakeram7_64x256 fakeram_256x128 fakeregfile_128x64

.PHONY: tile-synth tile-floorplan tile-scan tile-pdn tile-place tile-views tile-check
.PHONY: top-synth top-floorplan top-scan top-pdn top-place top-check
.PHONY: clean-tile clean-top

# ---------------------------------------------------------------------------
# Transform tile

TILE := build/xform_tile
TILE_ORFS := $(CURDIR)/build/orfs-xform_tile
TILE_SDC := $(wildcard flow/xform_tile/*.sdc)
TILE_JSON := designs/xform_tile.json
# The tile's synthesis reads the files that its design file lists; the bench's own lists there do not count
TILE_RTL := $(if $(wildcard $(TILE_JSON)),$(shell python3 -c 'import json; print(" ".join(json.load(open("$(TILE_JSON)"))["files"]))'),$(RTL))

tile-synth: $(TILE)/1_synth.v
tile-floorplan: $(TILE)/2_floorplan.odb
tile-scan: $(TILE)/3_scan.odb
tile-pdn: $(TILE)/4_pdn.odb
tile-place: $(TILE)/5_place.odb

$(TILE)/%: export LEVEL := xform_tile
$(TILE)/%: export DESIGN_NAME := xform_tile
$(TILE)/%: export MACRO_LEFS :=
$(TILE)/%: export MACRO_LIBS_SS :=
$(TILE)/%: export MACRO_LIBS_FF :=
$(TILE)/%: export MACRO_LIBS_TT :=
$(TILE)/%: export ROUTING_LAYERS := M2-M5
$(TILE)/%: export PLACE_DENSITY := 0.72
$(TILE)/%: export ROUTABILITY_DRIVEN := 1
$(TILE)/%: export SCAN_CHAINS := clk {0 1 2 3}
$(TILE)/%: NUM_CORES := 4
# The tile repairs hold at global route with a 25 ps margin, which also covers the 4 to 6 ps by which hold inside a
# block reads worse in flat timing than alone; it keeps the script's defaults for the rest
$(TILE)/%: export GRT_HOLD_MARGIN := 25
$(TILE)/%: GRT_CONGESTION_ITERATIONS :=
$(TILE)/%: GRT_UPPER_LAYERS :=
$(TILE)/%: GRT_SLEW_MARGIN :=
$(TILE)/%: GRT_REPAIR :=
$(TILE)/%: DRT_END_ITERATION :=
$(TILE)/%: RING_ECO_END_ITERATION :=
$(TILE)/%: ECO_ALLOW_REMAINING :=
$(TILE)/%: ECO_HOLD_MARGIN :=
$(TILE)/%: SIGNATURE_SETTINGS := $(LEVEL_SETTINGS) TILE_VIEW_SOURCE

$(eval $(call stage_signature,$(TILE)/1_synth,$(TILE_RTL) flow/xform_tile/config.mk $(TILE_SDC)))
$(TILE)/1_synth.v: $(TILE)/1_synth.sig
	mkdir -p $(TILE)
	$(ORFS) DESIGN_CONFIG=flow/xform_tile/config.mk WORK_HOME=$(TILE_ORFS) synth 2>&1 | tee $(TILE)/1_synth.log
	cp $(TILE_ORFS)/results/asap7/xform_tile/base/1_2_yosys.v $@
	$(OPENROAD) flow/common/synth_stats.tcl 2>&1 | tee -a $(TILE)/1_synth.log

$(eval $(call stage_signature,$(TILE)/2_floorplan,flow/xform_tile/floorplan.tcl $(COMMON) $(TILE_SDC)))
$(TILE)/2_floorplan.odb: $(TILE)/1_synth.v $(TILE)/2_floorplan.sig
	$(OPENROAD) flow/xform_tile/floorplan.tcl 2>&1 | tee $(TILE)/2_floorplan.log

$(eval $(call stage_signature,$(TILE)/3_scan,flow/common/scan.tcl $(COMMON) $(TILE_SDC)))
$(TILE)/3_scan.odb: $(TILE)/2_floorplan.odb $(TILE)/3_scan.sig
	$(OPENROAD) flow/common/scan.tcl 2>&1 | tee $(TILE)/3_scan.log

$(eval $(call stage_signature,$(TILE)/4_pdn,flow/xform_tile/pdn.tcl $(COMMON) $(TILE_SDC)))
$(TILE)/4_pdn.odb: $(TILE)/3_scan.odb $(TILE)/4_pdn.sig
	$(OPENROAD) flow/xform_tile/pdn.tcl 2>&1 | tee $(TILE)/4_pdn.log

$(eval $(call stage_signature,$(TILE)/5_place,flow/common/place.tcl flow/common/stitch.tcl flow/xform_tile/pins.tcl $(COMMON) $(TILE_SDC)))
$(TILE)/5_place.odb: $(TILE)/4_pdn.odb $(TILE)/5_place.sig
	$(OPENROAD) flow/common/place.tcl 2>&1 | tee $(TILE)/5_place.log

# Abstract and timing views, one corner a session
TILE_VIEW_SOURCE ?= 5_place.odb
tile-views: $(TILE)/xform_tile.lef

$(eval $(call stage_signature,$(TILE)/placed_views,flow/xform_tile/views.tcl flow/xform_tile/model.sdc $(COMMON) $(TILE_SDC)))
$(TILE)/xform_tile.lef: $(TILE)/$(TILE_VIEW_SOURCE) $(TILE)/placed_views.sig
	for corner in slow typical fast; do \
	  CORNERS=$$corner VIEW_SOURCE=$(TILE_VIEW_SOURCE) $(OPENROAD) flow/xform_tile/views.tcl 2>&1 | tee $(TILE)/views_$$corner.log || exit 1; \
	done

tile-check: export LEVEL := xform_tile
tile-check: export ROUTING_LAYERS := M2-M5
tile-check: $(TILE)/5_place.odb
	CHECK_DB=$(TILE)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TILE)/check_floorplan.log

clean-tile:
	rm -rf $(TILE) $(TILE_ORFS)

# ---------------------------------------------------------------------------
# Top level

TOP := build/buru_tlas
TOP_ORFS := $(CURDIR)/build/orfs-buru_tlas
TOP_SDC := $(wildcard flow/buru_tlas/*.sdc)
TOP_NETLIST := $(TOP_ORFS)/results/asap7/buru_tlas/base/1_2_yosys.v

top-synth: $(TOP)/1_synth.v

$(eval $(call stage_signature,$(TOP)/1_synth,$(RTL) flow/buru_tlas/config.mk flow/buru_tlas/drop_tile_parameters.py $(TOP_SDC)))
$(TOP)/1_synth.v: $(TOP)/1_synth.sig
	mkdir -p $(TOP)
	$(ORFS) DESIGN_CONFIG=flow/buru_tlas/config.mk WORK_HOME=$(TOP_ORFS) $(TOP_NETLIST) 2>&1 | tee $(TOP)/1_synth.log
	python3 flow/buru_tlas/drop_tile_parameters.py $(TOP_NETLIST) $@

# Top stages read the routed tile's abstract and timing views beside the kit's SRAMs
# The views of the placed tile (tile-views) serve a trial top, with TILE_VIEWS=$(TILE)/xform_tile.lef
TILE_VIEWS ?= $(TILE)/6_views.log
TOP_CLK_CHAINS := $(shell seq -s ' ' $$((4 * $(TILE_COUNT))) $$((4 * $(TILE_COUNT) + 6)))
TOP_PCLK_CHAIN := $(shell echo $$((4 * $(TILE_COUNT) + 7)))

$(TOP)/%: export LEVEL := buru_tlas
$(TOP)/%: export DESIGN_NAME := buru_tlas
$(TOP)/%: export MACRO_LEFS := $(foreach sram,$(SRAMS),$(KIT_LEF)/$(sram).lef) $(TILE)/xform_tile.lef
$(TOP)/%: export MACRO_LIBS_SS := $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib) $(TILE)/xform_tile_SS.lib
$(TOP)/%: export MACRO_LIBS_TT := $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib) $(TILE)/xform_tile_TT.lib
$(TOP)/%: export MACRO_LIBS_FF := $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib) $(TILE)/xform_tile_FF.lib
$(TOP)/%: export ROUTING_LAYERS := M2-M7
# The top's synthesis and placement run on eight threads, pinned like the back end's stages
$(TOP)/%: NUM_CORES := 8
$(TOP)/%: SIGNATURE_SETTINGS := $(TOP_SETTINGS)
$(TOP)/%: export PLACE_DENSITY := 0.72
$(TOP)/%: export ROUTABILITY_DRIVEN := 1
$(TOP)/%: export SCAN_CHAINS := clk {$(TOP_CLK_CHAINS)} pclk {$(TOP_PCLK_CHAIN)}
# The global router's congestion iterations slowed from about a minute each to over twenty after the fifteenth, while
# five left 412 overflows (392 on M6) on the placed top with the OR bus in links, so the top stops after five and
# leaves the rest to the detailed router. M6 and M7 keep their full capacity, see flow/common/route.tcl
$(TOP)/%: export GRT_CONGESTION_ITERATIONS := 5
TOP_GRT_UPPER_LAYERS := M6-M7
$(TOP)/%: export GRT_UPPER_LAYERS := $(TOP_GRT_UPPER_LAYERS)
# Repair at global route runs at the top as at the tile: its incremental route after repair allows congestion (see
# flow/common/route.tcl), without which it had not ended after 25 minutes; with it, the stage ended in 35 minutes
# The detailed router's iterations are bounded, in the routing stage and in the ring trial, so that a route that does
# not converge still reaches GDS and sign-off
# Slew is repaired at global route with a margin for what detailed routing adds: 766 slew misses at SS remained after
# repair without it (run top-signoff-2). Hold keeps the route script's 10 ps: a margin of 25 at the clock tree put
# 8,381 delay cells into the top, most of them on scan links (run top-cts-7)
$(TOP)/%: export GRT_SLEW_MARGIN := 25
$(TOP)/%: export GRT_HOLD_MARGIN := 10
$(TOP)/%: export DRT_END_ITERATION := 19
$(TOP)/%: export RING_ECO_END_ITERATION := 1
# The clock-slew change goes on where a threshold swap cannot bring a clock pin under the limit on that route
$(TOP)/%: export ECO_ALLOW_REMAINING := 1
$(TOP)/%: GRT_REPAIR :=
$(TOP)/%: ECO_HOLD_MARGIN :=

top-floorplan: $(TOP)/2_floorplan.odb
top-scan: $(TOP)/3_scan.odb
top-pdn: $(TOP)/4_pdn.odb
top-place: $(TOP)/5_place.odb

$(eval $(call stage_signature,$(TOP)/synth_stats,flow/common/synth_stats.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/synth_stats.txt: $(TOP)/1_synth.v $(TILE_VIEWS) $(TOP)/synth_stats.sig
	$(OPENROAD) flow/common/synth_stats.tcl 2>&1 | tee $(TOP)/synth_stats.log

$(eval $(call stage_signature,$(TOP)/2_floorplan,flow/buru_tlas/floorplan.tcl flow/buru_tlas/pins.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/2_floorplan.odb: $(TOP)/synth_stats.txt $(TOP)/2_floorplan.sig
	$(OPENROAD) flow/buru_tlas/floorplan.tcl 2>&1 | tee $(TOP)/2_floorplan.log

$(eval $(call stage_signature,$(TOP)/3_scan,flow/common/scan.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/3_scan.odb: $(TOP)/2_floorplan.odb $(TOP)/3_scan.sig
	$(OPENROAD) flow/common/scan.tcl 2>&1 | tee $(TOP)/3_scan.log

$(eval $(call stage_signature,$(TOP)/4_pdn,flow/buru_tlas/pdn.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/4_pdn.odb: $(TOP)/3_scan.odb $(TOP)/4_pdn.sig
	$(OPENROAD) flow/buru_tlas/pdn.tcl 2>&1 | tee $(TOP)/4_pdn.log

$(eval $(call stage_signature,$(TOP)/5_place,flow/common/place.tcl flow/common/stitch.tcl flow/buru_tlas/pins.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/5_place.odb: $(TOP)/4_pdn.odb $(TOP)/5_place.sig
	$(OPENROAD) flow/common/place.tcl 2>&1 | tee $(TOP)/5_place.log

top-check: export LEVEL := buru_tlas
top-check: export ROUTING_LAYERS := M2-M7
top-check: $(TOP)/5_place.odb
	CHECK_DB=$(TOP)/5_place.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(TOP)/check_floorplan.log

clean-top:
	rm -rf $(TOP) $(TOP_ORFS)

# Project test and sign-off targets
-include mk/*.mk
