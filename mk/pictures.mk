# Layout pictures of each level, committed under runs/pictures

PYTHON_EXE ?= /opt/eda/bin/python3
CELL_LEFS := $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_28_*_1x_220121a.lef) $(wildcard $(PLATFORM_DIR)/lef/asap7sc7p5t_DFF*.lef)
TOP_PICTURE_LEFS := $(CELL_LEFS) $(foreach sram,$(SRAMS),$(KIT_LEF)/$(sram).lef) $(TILE)/xform_tile.lef

.PHONY: pictures

# Draw a level's database, cells coloured by threshold voltage
runs/pictures/%.png: build/pictures/%.def
	$(PYTHON_EXE) scripts/layout_picture.py $< $@ $(addprefix --lef ,$(if $(findstring buru_tlas,$*),$(TOP_PICTURE_LEFS),$(CELL_LEFS))) --width 900

build/pictures/xform_tile_%.def: $(TILE)/%.odb flow/common/write_def.tcl
	mkdir -p build/pictures
	PICTURE_DB=$< PICTURE_DEF=$@ $(OPENROAD) flow/common/write_def.tcl

# The top's pictures leave out filler and decap cells
build/pictures/buru_tlas_%.def: $(TOP)/%.odb flow/common/write_def.tcl
	mkdir -p build/pictures
	PICTURE_DB=$< PICTURE_DEF=$@ PICTURE_FILLERS=off $(OPENROAD) flow/common/write_def.tcl

pictures: runs/pictures/xform_tile_5_place.png runs/pictures/buru_tlas_5_place.png
