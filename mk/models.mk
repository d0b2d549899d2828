# Buru-TLAS hand-off views: abstract and timing views, their arc check and the abutted ring

MODEL_CORNERS := SS TT FF
MODEL_STA = sta -no_splash -threads 2 -exit
MODEL_OPENROAD = NUM_CORES=2 openroad -exit -no_init -threads 2

# Inputs: the routed top, its netlist and sign-off's extraction (% stands for the corner), and the tile's views
MODEL_DB ?= $(TOP)/6_final.odb
MODEL_NETLIST ?= $(TOP)/6_final.v
MODEL_SPEF ?= build/signoff/buru_tlas/parasitics/%.spef
MODEL_TILE_VIEWS ?= $(TILE)
MODEL_CONFIG ?= signoff/buru_tlas.toml
MODEL_MODE ?= func

# Outputs
MODEL_VIEWS ?= $(TOP)
MODEL_CHECK ?= build/timing/model_check
MODEL_ABUT ?= build/timing/abut

model_libs = $(foreach sram,$(SRAMS),$(KIT_LIB)/$(sram).lib) $(MODEL_TILE_VIEWS)/xform_tile_$(1).lib

.PHONY: top-views top-model-timing top-model-check top-model-compare top-abut

top-views: $(MODEL_VIEWS)/buru_tlas.lef $(foreach corner,$(MODEL_CORNERS),$(MODEL_VIEWS)/buru_tlas_$(corner).lib)

# Write the abstract and the netlist of the final database
$(MODEL_VIEWS)/buru_tlas.lef: $(MODEL_DB) flow/buru_tlas/abstract.tcl
	mkdir -p $(MODEL_VIEWS)
	VIEW_DIR=$(MODEL_VIEWS) VIEW_DB=$(MODEL_DB) $(MODEL_OPENROAD) flow/buru_tlas/abstract.tcl 2>&1 | tee $(MODEL_VIEWS)/abstract.log
$(MODEL_VIEWS)/buru_tlas_views.v: $(MODEL_VIEWS)/buru_tlas.lef

# Write each corner's timing view in a session of its own, since with several corners loaded the fast view takes
# the slow corner's delays
$(MODEL_VIEWS)/buru_tlas_%.lib: $(MODEL_VIEWS)/buru_tlas_views.v $(MODEL_SPEF) $(MODEL_TILE_VIEWS)/xform_tile_%.lib \
  flow/buru_tlas/views.tcl flow/buru_tlas/fold_derates.py $(TOP_SDC)
	VIEW_CORNER=$* VIEW_DIR=$(MODEL_VIEWS) VIEW_NETLIST=$< VIEW_SPEF=$(word 2,$^) VIEW_MACRO_LIBS="$(call model_libs,$*)" \
	  $(MODEL_STA) flow/buru_tlas/views.tcl 2>&1 | tee $(MODEL_VIEWS)/views_$*.log

# Copy the built views into the committed folder
# Each view keeps the first line that its writer gives it, which names make top-views. A line of the copy's own would
# fail sign-off's rebuilt check, which compares a LEF line by line. The built views are no prerequisites, so that a
# copy never starts a stage of the flow
VIEWS_COMMITTED ?= views
VIEW_FILES := buru_tlas.lef $(foreach corner,$(MODEL_CORNERS),buru_tlas_$(corner).lib)

.PHONY: top-views-copy
top-views-copy:
	mkdir -p $(VIEWS_COMMITTED)
	@for view in $(VIEW_FILES); do \
	  source=$(MODEL_VIEWS)/$$view; \
	  target=$(VIEWS_COMMITTED)/$$view; \
	  test -s $$source || { echo "views: FAIL, $$source is missing or empty"; exit 1; }; \
	  case $$view in \
	    *.lef) title='^# Written by make top-views '; first='^VERSION ' ;; \
	    *.lib) title='^/\* Written by make top-views .*\*/$$'; first='^library \(' ;; \
	  esac; \
	  sed -n 1p $$source | grep -Eq "$$title" && sed -n 2p $$source | grep -Eq "$$first" || \
	    { echo "views: FAIL, $$source does not start with its writer's line and its first statement"; exit 1; }; \
	  cp $$source $$target.part && mv $$target.part $$target || exit 1; \
	  echo "views: $$target from $$source, $$(sed -n 1p $$target)"; \
	done

# Time the block's ports at one corner under the sign-off mode's constraints
top-model-timing: $(foreach corner,$(MODEL_CORNERS),$(MODEL_CHECK)/block_$(corner).tsv)

$(MODEL_CHECK)/block_%.tsv: $(MODEL_NETLIST) $(MODEL_SPEF) $(MODEL_TILE_VIEWS)/xform_tile_%.lib $(TOP_SDC) $(MODEL_CONFIG) \
  scripts/check_model_arcs.tcl scripts/check_model_arcs.py
	mkdir -p $(MODEL_CHECK)
	constraints=$$($(PYTHON) scripts/check_model_arcs.py mode $(MODEL_CONFIG) $(MODEL_MODE)) || exit 1; \
	MODEL_CORNER=$* MODEL_NETLIST=$< MODEL_SPEF=$(word 2,$^) MODEL_SDC="$$constraints" MODEL_MACRO_LIBS="$(call model_libs,$*)" \
	  MODEL_FIGURES=$@ $(MODEL_STA) scripts/check_model_arcs.tcl 2>&1 | tee $(MODEL_CHECK)/block_$*.log
	test -f $@

# Compare every corner's view with the block's figures
# top-model-compare reads the figures as they stand, for the planted faults, whose copies need not time the block again
top-model-check: top-model-timing
	$(MAKE) --no-print-directory top-model-compare

top-model-compare:
	$(PYTHON) scripts/check_model_arcs.py compare \
	  $(foreach corner,$(MODEL_CORNERS),--corner $(corner) $(MODEL_VIEWS)/buru_tlas_$(corner).lib $(MODEL_CHECK)/block_$(corner).tsv) \
	  2>&1 | tee $(MODEL_CHECK)/check.log

# Time the ring between two abutted copies with the slow and the fast view, and fail after both if either missed
top-abut:
	mkdir -p $(MODEL_ABUT)
	failed=0; \
	for corner in SS FF; do \
	  ABUT_CORNER=$$corner ABUT_VIEW=$(MODEL_VIEWS)/buru_tlas_$$corner.lib ABUT_DIR=$(MODEL_ABUT) \
	    $(MODEL_STA) scripts/abut_timing.tcl 2>&1 | tee $(MODEL_ABUT)/abut_$$corner.log || failed=1; \
	done; \
	exit $$failed
