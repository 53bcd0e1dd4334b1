#!/bin/bash
cd "$(dirname "$0")/.."
step_prefix=ci
step_logs=build/ci
source tools/steps.sh

# FUNCTION, AND THE FLOW TO GLOBAL PLACEMENT, SIDE BY SIDE
# The bench and mutant runs of each level and the partition's placement
# share no files, so they start together. Each function run keeps its
# report folder apart, since a run empties its folder first. The MBIST
# defect runs build the bench twice more, with defective macro models, on the
# RTL and on the collar without its buffer compare.
step_start port_function signoff run signoff/mcfe_port.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_port_function
step_start top_function signoff run signoff/mcfe_top.toml --only lock,design,bench,mutants,coverage --out build/ci/signoff_top_function
step_start port_place make place-port abstract-port
step_start top_synth make synth-top
step_start mbist_defect make mbist-defect
step_start mbist_defect_fails make mbist-defect-fails
step_join port_function top_function port_place top_synth mbist_defect mbist_defect_fails

# CONSTRAINTS BEFORE ROUTING
step macro_liberty make lib
step_start port_early signoff run signoff/mcfe_port.toml --early build/mcfe_port/place/mcfe_port.odb --out build/ci/signoff_port_early
step_start top_early signoff run signoff/mcfe_top.toml --early build/mcfe_top/synth/mcfe_top.v -D port_views=build/mcfe_port/place_views --out build/ci/signoff_top_early
step_join port_early top_early

# FLOORPLAN AND SCAN PLAN
step floorplan_check make check-floorplan
step floorplan_check_fails make check-floorplan-fails

finish_steps
