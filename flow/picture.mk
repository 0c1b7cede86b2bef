# Layout picture and pin table

# Read another layout with, for example, make picture FINAL_DEF=build/try/final.def
FINAL_DEF ?= $(BUILD)/final.def

.PHONY: picture clock-picture pin-table

# Picture of the final layout, coloured by unit
picture: runs/layout.png

runs/layout.png: $(FINAL_DEF) scripts/layout_picture.py
	$(PYTHON_EXE) scripts/layout_picture.py --def $(FINAL_DEF) --out $@ --width 700

# Routed clock nets of the final layout, coloured by layer
clock-picture: runs/clock_nets.png

runs/clock_nets.png: $(FINAL_DEF) scripts/clock_picture.py scripts/layout_picture.py
	$(PYTHON_EXE) scripts/clock_picture.py --def $(FINAL_DEF) --out $@ --width 700

# Pin table of the integration notes
pin-table: doc/integration_pins.rst

doc/integration_pins.rst: $(FINAL_DEF) scripts/pin_table.py
	$(PYTHON_EXE) scripts/pin_table.py $(FINAL_DEF) $@
