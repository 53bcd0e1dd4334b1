source $::env(PROJECT_ROOT)/flow/open.tcl
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
read_sdc $::env(PROJECT_ROOT)/constraints/$level.sdc
set block [ord::get_db_block]

# ROUTING LAYERS
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
odb::dbStringProperty_create $block max_routing_layer $max_routing_layer

# SLVT is kept for repair after the tree, where a path needs it.
set_dont_use *_ASAP7_75t_SL

# PORT BUFFERS
buffer_ports -inputs -outputs -buffer_cell BUFx4_ASAP7_75t_L

# TIE CELLS
# A level that asks for it gets a tie cell beside each load, since a tie cell
# whose loads spread over the die breaks the slew limit.
if {[info exists split_tie_cells] && $split_tie_cells} {
  repair_tie_fanout -separation 0.5 [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
  repair_tie_fanout -separation 0.5 [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
}

# LEVEL PLACEMENT PLAN
# A level's plan may pin cells (::pinned_cells) for global placement; they
# are released to the legalizer after it.
set ::pinned_cells {}
set place_plan $::env(PROJECT_ROOT)/flow/$level/place_plan.tcl
if {[file exists $place_plan]} {
  source $place_plan
}

# GLOBAL PLACEMENT
global_placement -density $place_density -timing_driven -routability_driven -pad_left 1 -pad_right 1
foreach inst $::pinned_cells {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
report_worst_slack -max
report_tns

global_connect
write_db $::env(OUTPUT_DB)
