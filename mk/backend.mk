# Buru-TLAS back end: clock tree, routing, final layout and the tile's views

# Thread counts are pinned: eight for the tile tree and for routing, four elsewhere
backend_openroad = NUM_CORES=$(1) openroad -exit -no_init -threads $(1)
KIT_CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# Stream a level's DEF with the kit's cells kept as instances
# The .lyt names its LEFs relative to the DEF's folder, so it is written beside the DEF
define stream_gds
python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
  --output $(1)/6_final.lyt --reference-dir $(1) --lef-files $(KIT_CELL_LEFS) $(MACRO_LEFS)
klayout -zz -rd design_name=$(2) -rd in_def=$(1)/6_final.def -rd in_files="$(3)" -rd seal_file= \
  -rd out_file=$(1)/6_final.gds -rd tech_file=$(1)/6_final.lyt -rd layer_map= \
  -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(1)/6_final_gds.log
endef

.PHONY: tile-cts tile-route tile-final tile-views-final
.PHONY: top-cts top-route top-final top-ring-trial top-repeat-trial

# ---------------------------------------------------------------------------
# Transform tile

tile-cts: $(TILE)/6_1_cts.odb
tile-route: $(TILE)/6_2_route.odb
tile-final: $(TILE)/6_final.gds
tile-views-final: $(TILE)/6_views.log

$(eval $(call stage_signature,$(TILE)/6_1_cts,flow/xform_tile/cts.tcl $(COMMON) $(TILE_SDC)))
$(TILE)/6_1_cts.odb: $(TILE)/5_place.odb $(TILE)/6_1_cts.sig
	$(call backend_openroad,8) flow/xform_tile/cts.tcl 2>&1 | tee $(TILE)/6_1_cts.log

$(eval $(call stage_signature,$(TILE)/6_2_grt,flow/common/route.tcl $(COMMON) $(TILE_SDC),$(ROUTE_SETTINGS)))
$(TILE)/6_2_grt.odb: $(TILE)/6_1_cts.odb $(TILE)/6_2_grt.sig
	$(call backend_openroad,8) flow/common/route.tcl 2>&1 | tee $(TILE)/6_2_grt.log

$(eval $(call stage_signature,$(TILE)/6_2_route,flow/common/detail_route.tcl $(COMMON) $(TILE_SDC),$(ROUTE_SETTINGS)))
$(TILE)/6_2_route.odb: $(TILE)/6_2_grt.odb $(TILE)/6_2_route.sig
	$(call backend_openroad,8) flow/common/detail_route.tcl 2>&1 | tee $(TILE)/6_2_route.log

# Size up the clock drivers that the extracted wires put over the slew margin at the typical corner, where sign-off
# limits clock slew
$(eval $(call stage_signature,$(TILE)/6_3_eco,flow/common/eco.tcl $(COMMON) $(TILE_SDC),$(ROUTE_SETTINGS)))
$(TILE)/6_3_eco.odb: $(TILE)/6_2_route.odb $(TILE)/6_3_eco.sig
	ECO_PHASE=find CORNERS=typical $(call backend_openroad,8) flow/common/eco.tcl 2>&1 | tee $(TILE)/6_3_eco.log
	ECO_PHASE=apply CORNERS=typical $(call backend_openroad,8) flow/common/eco.tcl 2>&1 | tee -a $(TILE)/6_3_eco.log

$(eval $(call stage_signature,$(TILE)/6_final,flow/common/finish.tcl $(COMMON) $(TILE_SDC)))
$(TILE)/6_final.odb: $(TILE)/6_3_eco.odb $(TILE)/6_final.sig
	$(call backend_openroad,4) flow/common/finish.tcl 2>&1 | tee $(TILE)/6_final.log

$(TILE)/6_final.gds: $(TILE)/6_final.odb
	$(call stream_gds,$(TILE),xform_tile,$(KIT_CELL_GDS))

# Write the top's views of the routed tile, one corner a session
$(eval $(call stage_signature,$(TILE)/6_views,flow/common/views.tcl flow/common/fold_views.tcl flow/buru_tlas/fold_derates.py $(COMMON) $(TILE_SDC)))
$(TILE)/6_views.log: $(TILE)/6_final.odb $(TILE)/6_views.sig
	for corner in slow typical fast; do \
	  CORNERS=$$corner $(call backend_openroad,4) flow/common/views.tcl 2>&1 | tee $(TILE)/6_views_$$corner.log || exit 1; \
	done
	cat $(TILE)/6_views_slow.rpt $(TILE)/6_views_typical.rpt $(TILE)/6_views_fast.rpt | tee $@

# ---------------------------------------------------------------------------
# Top level

top-cts: $(TOP)/6_1_cts.odb
top-route: $(TOP)/6_2_route.odb
top-final: $(TOP)/6_final.gds

# The top balances its tree to the routed tile's insertion, which its views record
$(eval $(call stage_signature,$(TOP)/6_1_cts,flow/buru_tlas/cts.tcl flow/buru_tlas/clock_tree.tcl flow/buru_tlas/ring_edges.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/6_1_cts.odb: $(TOP)/5_place.odb $(TILE)/6_views.log $(TOP)/6_1_cts.sig
	$(call backend_openroad,4) flow/buru_tlas/cts.tcl 2>&1 | tee $(TOP)/6_1_cts.log

$(eval $(call stage_signature,$(TOP)/6_2_grt,flow/buru_tlas/route.tcl flow/common/route.tcl $(COMMON) $(TOP_SDC),$(ROUTE_SETTINGS)))
$(TOP)/6_2_grt.odb: $(TOP)/6_1_cts.odb $(TOP)/6_2_grt.sig
	$(call backend_openroad,8) flow/buru_tlas/route.tcl 2>&1 | tee $(TOP)/6_2_grt.log

# The top's detailed routing runs on fourteen threads, pinned like the rest
$(eval $(call stage_signature,$(TOP)/6_2_route,flow/common/detail_route.tcl $(COMMON) $(TOP_SDC),$(ROUTE_SETTINGS)))
$(TOP)/6_2_route.odb: $(TOP)/6_2_grt.odb $(TOP)/6_2_route.sig
	$(call backend_openroad,14) flow/common/detail_route.tcl 2>&1 | tee $(TOP)/6_2_route.log

# The top repairs the hold that routing took with delay cells and an incremental route after the clock-slew change,
# then takes threshold swaps for its last setup and hold misses, on its extracted wires
$(eval $(call stage_signature,$(TOP)/6_3_eco,flow/common/eco.tcl flow/common/eco_hold.tcl flow/common/eco_timing.tcl flow/buru_tlas/eco_setup.tcl $(COMMON) $(TOP_SDC),$(ROUTE_SETTINGS)))
$(TOP)/6_3_eco.odb: $(TOP)/6_2_route.odb $(TOP)/6_3_eco.sig
	ECO_PHASE=find CORNERS=typical $(call backend_openroad,8) flow/common/eco.tcl 2>&1 | tee $(TOP)/6_3_eco.log
	ECO_PHASE=apply CORNERS=typical $(call backend_openroad,8) flow/common/eco.tcl 2>&1 | tee -a $(TOP)/6_3_eco.log
	$(call backend_openroad,8) flow/common/eco_hold.tcl 2>&1 | tee -a $(TOP)/6_3_eco.log
	ECO_PHASE=decide ECO_TIMING_SOURCE=$(TOP)/6_3_hold.odb ECO_TIMING_SPEF=$(TOP)/6_3_hold.spef \
	  $(call backend_openroad,8) flow/common/eco_timing.tcl 2>&1 | tee -a $(TOP)/6_3_eco.log
	ECO_PHASE=apply ECO_TIMING_SOURCE=$(TOP)/6_3_hold.odb $(call backend_openroad,8) flow/common/eco_timing.tcl 2>&1 | \
	  tee -a $(TOP)/6_3_eco.log

# Move the east ring gate's enable logic to its gate on the routed top, see flow/buru_tlas/ring_eco.tcl
# This stage is a trial that the clock-slew change does not read yet (ECO_SOURCE names the database it reads)
top-ring-trial: $(TOP)/6_2_ring.odb
$(eval $(call stage_signature,$(TOP)/6_2_ring,flow/buru_tlas/ring_eco.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/6_2_ring.odb: $(TOP)/6_2_route.odb $(TOP)/6_2_ring.sig
	$(call backend_openroad,8) flow/buru_tlas/ring_eco.tcl 2>&1 | tee $(TOP)/6_2_ring.log

# Close the misses that the first round left, on its database, see flow/buru_tlas/eco_close.tcl
# The threshold swaps of the first round then run again in a folder of their own, since their script writes
# 6_3_eco.odb under the build folder that it is given
$(eval $(call stage_signature,$(TOP)/6_4_eco,flow/buru_tlas/eco_close.tcl flow/common/eco_timing.tcl $(COMMON) $(TOP_SDC),$(ROUTE_SETTINGS)))
$(TOP)/6_4_eco.odb: $(TOP)/6_3_eco.odb $(TOP)/6_4_eco.sig
	$(call backend_openroad,8) flow/buru_tlas/eco_close.tcl 2>&1 | tee $(TOP)/6_4_eco.log
	rm -rf $(TOP)/6_4_swaps
	mkdir -p $(TOP)/6_4_swaps
	BUILD_DIR=$(TOP)/6_4_swaps ECO_PHASE=decide ECO_TIMING_SOURCE=$(TOP)/6_4_close.odb ECO_TIMING_SPEF=$(TOP)/6_4_close.spef \
	  $(call backend_openroad,8) flow/common/eco_timing.tcl 2>&1 | tee -a $(TOP)/6_4_eco.log
	BUILD_DIR=$(TOP)/6_4_swaps ECO_PHASE=apply ECO_TIMING_SOURCE=$(TOP)/6_4_close.odb \
	  $(call backend_openroad,8) flow/common/eco_timing.tcl 2>&1 | tee -a $(TOP)/6_4_eco.log
	mv $(TOP)/6_4_swaps/6_3_eco.odb $@

# Repeaters on the long wires whose far pins the closing round left over the slew target, on its database, see
# flow/buru_tlas/eco_repeat.tcl; the threshold swaps then run again as in the closing round, and the last repair
# round works on the result. The stage's wider scope (ECO_REPEAT_SCOPE=all: repeater trees on the tile nets and clock
# pads), which left 117 router violations in the spine channel (run top-eco-4), runs only when asked for in the
# environment of a shell of one's own, outside make
top-repeat-trial: $(TOP)/6_5_eco.odb
$(eval $(call stage_signature,$(TOP)/6_5_eco,flow/buru_tlas/eco_repeat.tcl flow/common/eco_timing.tcl $(COMMON) $(TOP_SDC),$(ROUTE_SETTINGS)))
$(TOP)/6_5_eco.odb: $(TOP)/6_4_eco.odb $(TOP)/6_5_eco.sig
	$(call backend_openroad,8) flow/buru_tlas/eco_repeat.tcl 2>&1 | tee $(TOP)/6_5_eco.log
	rm -rf $(TOP)/6_5_swaps
	mkdir -p $(TOP)/6_5_swaps
	BUILD_DIR=$(TOP)/6_5_swaps ECO_PHASE=decide ECO_TIMING_SOURCE=$(TOP)/6_5_repeat.odb ECO_TIMING_SPEF=$(TOP)/6_5_repeat.spef \
	  $(call backend_openroad,8) flow/common/eco_timing.tcl 2>&1 | tee -a $(TOP)/6_5_eco.log
	BUILD_DIR=$(TOP)/6_5_swaps ECO_PHASE=apply ECO_TIMING_SOURCE=$(TOP)/6_5_repeat.odb \
	  $(call backend_openroad,8) flow/common/eco_timing.tcl 2>&1 | tee -a $(TOP)/6_5_eco.log
	mv $(TOP)/6_5_swaps/6_3_eco.odb $@

# Repeaters on the wires whose far pins the repeater round left over the slew target, on its database, see
# flow/buru_tlas/eco_repair.tcl. The stage's flat scope (ECO_REPAIR_SCOPE=flat: driver sizing on the broadcast into the
# tiles, clock pads and hold repair, for flat timing) runs only when asked for in a shell of one's own, outside make
$(eval $(call stage_signature,$(TOP)/6_6_eco,flow/buru_tlas/eco_repair.tcl $(COMMON) $(TOP_SDC),$(ROUTE_SETTINGS)))
$(TOP)/6_6_eco.odb: $(TOP)/6_5_eco.odb $(TOP)/6_6_eco.sig
	$(call backend_openroad,8) flow/buru_tlas/eco_repair.tcl 2>&1 | tee $(TOP)/6_6_eco.log
	mv $(TOP)/6_6_repair.odb $@

# Threshold swaps against the port budgets as counted on the extracted wires, see flow/buru_tlas/eco_budget.tcl
$(eval $(call stage_signature,$(TOP)/6_7_eco,flow/buru_tlas/eco_budget.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/6_7_eco.odb: $(TOP)/6_6_eco.odb $(TOP)/6_7_eco.sig
	$(call backend_openroad,8) flow/buru_tlas/eco_budget.tcl 2>&1 | tee $(TOP)/6_7_eco.log

# The finishing script reads 6_3_eco.odb in the build folder that it is given, so it runs in a folder of its own
# whose 6_3_eco.odb is the budget round's database
$(eval $(call stage_signature,$(TOP)/6_final,flow/common/finish.tcl $(COMMON) $(TOP_SDC)))
$(TOP)/6_final.odb: $(TOP)/6_7_eco.odb $(TOP)/6_final.sig
	rm -rf $(TOP)/6_final_run
	mkdir -p $(TOP)/6_final_run
	ln -s ../6_7_eco.odb $(TOP)/6_final_run/6_3_eco.odb
	BUILD_DIR=$(TOP)/6_final_run $(call backend_openroad,4) flow/common/finish.tcl 2>&1 | tee $(TOP)/6_final.log
	rm $(TOP)/6_final_run/6_3_eco.odb
	mv $(TOP)/6_final_run/6_final.* $(TOP)/
	rmdir $(TOP)/6_final_run

# The SRAMs have no layout of their own and stay empty cells in the stream
$(TOP)/6_final.gds: export GDS_ALLOW_EMPTY := fake.*
$(TOP)/6_final.gds: $(TOP)/6_final.odb $(TILE)/6_final.gds
	$(call stream_gds,$(TOP),buru_tlas,$(KIT_CELL_GDS) $(TILE)/6_final.gds)
