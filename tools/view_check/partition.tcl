source $::env(PROJECT_ROOT)/flow/open.tcl
source [file dirname [info script]]/measure.tcl

# The partition as its views are written: extracted, clocks propagated, no
# driving cells, and its own derates.
if {![file isfile $::env(CHECK_SPEF)]} { error "missing parasitics $::env(CHECK_SPEF)" }
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc

write_measures $::env(CHECK_OUT) $::env(CHECK_SIDE)
