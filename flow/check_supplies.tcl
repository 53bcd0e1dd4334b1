source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]
set report [open $::env(OUTPUT_REPORT) w]

# OPEN SUPPLY PINS
set open_supplies {}
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    if {[[$pin getMTerm] getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      lappend open_supplies [$inst getName]/[[$pin getMTerm] getName]
    }
  }
}
puts $report "OPEN_SUPPLY_PINS [llength $open_supplies]"
foreach name [lrange $open_supplies 0 49] { puts $report "  $name" }
close $report
if {[llength $open_supplies]} {
  error "[llength $open_supplies] supply pins are open: [lrange $open_supplies 0 9]"
}

# GRID CONNECTIVITY
# Cells are not legalized yet, so the grid is checked for its own shapes and
# fixed instances only.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning
