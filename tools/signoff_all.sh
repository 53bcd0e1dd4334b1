#!/bin/bash
cd "$(dirname "$0")/.."
step_prefix=signoff
step_logs=build/signoff_all
source tools/steps.sh

# PARTITION
step layout_port make lib final-port views-port

# TOP LAYOUT BESIDE THE PARTITION'S SIGN-OFF
# The top reads only the partition's views; its own sign-off waits for the
# partition's passing run. The layout runs at 8 threads, sign-off beside it
# at 6.
step_start signoff_port signoff run signoff/mcfe_port.toml --record -j 6
step_start layout_top make final-top
step view_check make view-check
step_join layout_top signoff_port

# TOP SIGN-OFF BESIDE THE GATE-LEVEL CHECKS
step_start signoff_top signoff run signoff/mcfe_top.toml --record -j 10
step scan_shift_port make scan-shift-port
step scan_shift_top make scan-shift-top
step reset_x_port make reset-x-port
step reset_x_top make reset-x-top
step figures_port make figures-port
step figures_top make figures-top
step_join signoff_top

# CHECKS ON SIGN-OFF'S OUTPUT
# Idle power reads both levels' sign-off reports, and flat timing their
# netlists and parasitics. Two flat sessions of about 12 GB run at a time.
step_start idle_power make idle-power
step flat_timing make flat-timing FLAT_JOBS=2
step_join idle_power

finish_steps
