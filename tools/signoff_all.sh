#!/bin/bash
cd "$(dirname "$0")/.."
step_prefix=signoff
step_logs=build/signoff_all
source tools/steps.sh

# LAYOUT
# The partition is built and signed off first: the top reads its views, and
# sign-off at the top needs the partition's passing run.
step layout_port make lib final-port views-port
step signoff_port signoff run signoff/mcfe_port.toml --record
step layout_top make final-top
step signoff_top signoff run signoff/mcfe_top.toml --record

# OWN CHECKS
step idle_power make idle-power
step scan_shift_port make scan-shift-port
step scan_shift_top make scan-shift-top
step reset_x_port make reset-x-port
step reset_x_top make reset-x-top
step flat_timing make flat-timing
step figures_port make figures-port
step figures_top make figures-top

finish_steps
