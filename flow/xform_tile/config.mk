# Transform tile synthesis settings

export DESIGN_NAME     = xform_tile
export DESIGN_NICKNAME = xform_tile
export PLATFORM        = asap7

# Sources from the design description
DESIGN_JSON = designs/xform_tile.json
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
export VERILOG_FILES = $(wildcard rtl/*.sv)
endif
export SYNTH_HDL_FRONTEND = slang

# Constraints of the functional mode
export SDC_FILE = flow/xform_tile/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Slow corner for mapping
export CORNER = WC

# Keep units apart, so each lane and multiplier is mapped on its own
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map adders and multipliers for delay; the stock full-adder map is slow at 1 GHz
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Use LVT for flops and clock buffers, with RVT and SLVT for the logic
export ASAP7_USE_VT = LVT RVT SLVT
