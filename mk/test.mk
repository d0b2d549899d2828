# Buru-TLAS project targets: CI test and full sign-off

SIGNOFF ?= signoff
PYTHON ?= python3

.PHONY: test test-model test-function test-early

# Run what CI runs on every landing
test: test-model test-function tile-check test-early

# Check the reference model and the tile schedule
test-model:
	$(PYTHON) -m unittest discover -s model -v
	$(PYTHON) scripts/check_tile_schedule.py

# Run the bench, coverage and mutants at both levels
test-function:
	$(SIGNOFF) run signoff/buru_tlas.toml --only lock,design,bench,coverage,mutants --out build/ci/top-function
	$(SIGNOFF) run signoff/xform_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/tile-function

# Check constraints before routing at every level
test-early: $(TILE)/5_place.odb $(TOP)/1_synth.v
	$(SIGNOFF) run signoff/xform_tile.toml --early $(TILE)/5_place.odb
	$(SIGNOFF) run signoff/buru_tlas.toml --early $(TOP)/1_synth.v
