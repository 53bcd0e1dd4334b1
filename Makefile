SHELL := /bin/bash
LEVELS := mcfe_port mcfe_top
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

.PHONY: all ci bench mutants early model lib signoff spine-usage idle-power idle-power-fails clean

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
include flow/back_end.mk

# OWN CHECKS
include tools/scan_shift/scan_shift.mk
include tools/reset_x/reset_x.mk
include tools/flat_timing/flat_timing.mk
include tools/design_figures/design_figures.mk
include tools/view_check/view_check.mk
include tools/handoff/handoff.mk
include tools/hold_causes/hold_causes.mk
include tools/mbist_defect/mbist_defect.mk

# CI
ci:
	bash tools/ci.sh

# SIGN-OFF
# Both levels from this checkout to GDS, sign-off at each level and the
# project's own checks. It takes hours and runs outside CI.
signoff:
	bash tools/signoff_all.sh

# SPINE USE
# Routed wire in the top's spine against its tracks, from the final DEF.
spine-usage:
	python3 tools/spine_usage.py $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	  build/mcfe_port/views/mcfe_port.lef mcfe_port build/mcfe_top/final/mcfe_top.def

# IDLE POWER
# Sign-off's power check again, on the idle run's window, against the
# sustained workload of each level's full run.
IDLE_WINDOW := -D workload=idle -D power_from=idle_start_ns -D power_to=idle_end_ns

idle-power:
	signoff run signoff/mcfe_port.toml --only power $(IDLE_WINDOW) --out build/signoff/mcfe_port_idle
	signoff run signoff/mcfe_top.toml --only power $(IDLE_WINDOW) --out build/signoff/mcfe_top_idle
	python3 tools/idle_power.py build/signoff/mcfe_port/report.json build/signoff/mcfe_port_idle/report.json \
	  build/signoff/mcfe_top/report.json build/signoff/mcfe_top_idle/report.json

idle-power-fails:
	! python3 tools/idle_power.py $(addprefix tests/cases/idle_power_high/,port_load.json port_idle.json top_load.json top_idle.json)

clean:
	rm -rf build/*

# LAYOUT PICTURES
runs/pictures/%.png: build/%.odb tools/layout_picture.tcl
	mkdir -p $(@D)
	DATABASE=$< PICTURE=$@ RESOLUTION=$${RESOLUTION:-0.2} QT_QPA_PLATFORM=offscreen openroad -exit tools/layout_picture.tcl
