# Buru-TLAS top synthesis settings

export DESIGN_NAME     = buru_tlas
export DESIGN_NICKNAME = buru_tlas
export PLATFORM        = asap7

# Sources from the design description
DESIGN_JSON = design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
export VERILOG_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')
else
export VERILOG_FILES = $(wildcard rtl/*.sv)
endif
export SYNTH_HDL_FRONTEND = slang
export VERILOG_TOP_PARAMS = TILE_COUNT $(TILE_COUNT)

# Keep the hardened tile out; its placed views join at the floorplan
export SYNTH_BLACKBOXES = xform_tile

# SRAM macros of the kit
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# The register file has no layout of its own
export GDS_ALLOW_EMPTY = fake.*

# Constraints of the functional mode
export SDC_FILE = flow/buru_tlas/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 1000

# Slow corner for mapping
export CORNER = WC

# Keep units apart
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Map adders for delay; the stock full-adder map is slow at 1 GHz
export ADDER_MAP_FILE =
export SYNTH_ARGS     = -noabc

# Use LVT for flops and clock buffers, with RVT and SLVT for the logic
export ASAP7_USE_VT = LVT RVT SLVT
