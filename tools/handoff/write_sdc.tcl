source $::env(PROJECT_ROOT)/flow/open.tcl

# The port budgets are taken from the clock arrivals as the SDC is read, so
# the parasitics come first.
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
write_sdc -no_timestamp $::env(HANDOFF_SDC)
