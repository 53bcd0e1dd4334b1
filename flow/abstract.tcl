source $::env(PROJECT_ROOT)/flow/open.tcl

# TIMING VIEW
# One corner a session, so the fast view keeps its own clock-to-output. The
# view is written without driving cells, which write_timing_model would
# otherwise count into every arc.
set ::env(TIMING_VIEW) 1
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
estimate_parasitics -placement
write_timing_model -library_name mcfe_port_$corner_role $::env(STAGE_DIR)/mcfe_port_$corner_role.lib

# PHYSICAL VIEW
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/mcfe_port.lef
}
