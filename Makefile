SHELL := /bin/bash
LEVELS := mcfe_port mcfe_top
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci bench mutants early model lib signoff clean

all: place

# MACRO VIEWS
lib: build/lib/fakeregfile_64x64.lib build/lib/fakeregfile_128x64.lib

build/lib/%.lib: $(FLOW_HOME)/platforms/asap7/lib/NLDM/%.lib tools/strip_liberty_power.py
	mkdir -p $(@D)
	python3 tools/strip_liberty_power.py $< $@

# FUNCTION
bench:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench || exit 1; done

mutants:
	for level in $(LEVELS); do signoff run signoff/$$level.toml --only lock,design,bench,mutants || exit 1; done

model:
	bash model/murphi/run.sh

# FLOW
include flow/flow.mk

# CI
ci:
	bash tools/ci.sh

clean:
	rm -rf build/*

# LAYOUT PICTURES
runs/pictures/%.png: build/%.odb tools/layout_picture.tcl
	mkdir -p $(@D)
	DATABASE=$< PICTURE=$@ RESOLUTION=$${RESOLUTION:-0.2} QT_QPA_PLATFORM=offscreen openroad -exit tools/layout_picture.tcl
