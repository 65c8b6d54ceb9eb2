# UNIT PICTURE
# The picture script needs KLayout's Python module 0.30.10 or newer, which the
# system Python lacks.
PYTHON_EXE ?= /opt/eda/bin/python3

.PHONY: units-picture
units-picture: $(FLOW_BUILD)/units.png

$(FLOW_BUILD)/units.png: $(FLOW_BUILD)/final.def $(NCS_ROOT)/scripts/picture_units.py
	$(PYTHON_EXE) $(NCS_ROOT)/scripts/picture_units.py $< $@ --platform $(PLATFORM_DIR) \
	  > $(FLOW_BUILD)/units_picture.log 2>&1 || (cat $(FLOW_BUILD)/units_picture.log; exit 1)
	@tail -1 $(FLOW_BUILD)/units_picture.log
