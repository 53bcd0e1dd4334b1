#!/bin/bash
cd "$(dirname "$0")/.."
step_prefix=ci
step_logs=build/ci
source tools/steps.sh

# FUNCTION
step port_function signoff run signoff/mcfe_port.toml --only lock,design,bench,mutants,coverage
step top_function signoff run signoff/mcfe_top.toml --only lock,design,bench,mutants,coverage

# FLOW TO GLOBAL PLACEMENT
step port_place make place-port abstract-port
step top_synth make synth-top

# CONSTRAINTS BEFORE ROUTING
step macro_liberty make lib
step port_early signoff run signoff/mcfe_port.toml --early build/mcfe_port/place/mcfe_port.odb
step top_early signoff run signoff/mcfe_top.toml --early build/mcfe_top/synth/mcfe_top.v -D port_views=build/mcfe_port/place_views

# FLOORPLAN AND SCAN PLAN
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-fails

finish_steps
