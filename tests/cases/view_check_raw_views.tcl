source $::env(PROJECT_ROOT)/flow/open.tcl

# RAW VIEW
# The timing view as write_timing_model gives it, with no derate carried in
# and no pin limit: the partition's extracted session, as abstract.tcl sets
# it up, and the model written straight into the case's folder.
read_spef $::env(CASE_SPEF)
set ::clock_tree_built 1
set ::env(TIMING_VIEW) 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
file mkdir $::env(CASE_OUT)
write_timing_model -library_name ${level}_$corner_role $::env(CASE_OUT)/${level}_$corner_role.lib
