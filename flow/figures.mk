FIGURE_DB  ?= $(FLOW_RESULTS)/6_final.odb
FIGURE_OUT  = build/figures

.PHONY: figure-place

# PLACEMENT BY UNIT
# The cells of the final database coloured by unit, full size in the build folder and at 640 pixels and
# 64 colours for the documents. Dithering is turned off so that each unit keeps one flat colour.
figure-place: $(FIGURE_DB) flow/unit_picture.tcl
	@mkdir -p $(FIGURE_OUT)
	FIGURE_DB=$< FIGURE_DRAW=$(FIGURE_OUT)/placed_units.mvg \
	  openroad -no_init -no_splash -threads 4 -exit flow/unit_picture.tcl
	convert mvg:$(FIGURE_OUT)/placed_units.mvg $(FIGURE_OUT)/placed_units.png
	convert $(FIGURE_OUT)/placed_units.png -resize 640x +dither -colors 64 PNG8:doc/figures/placed.png
