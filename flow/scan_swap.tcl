source $::env(PROJECT_ROOT)/flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# scan_replace crashes on ASAP7, so each DFFHQN is rebuilt as the SDFH of the
# same drive and threshold, under its own name. SE goes to scan_en now; SI
# stays open until the chains are stitched after placement.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $inst_name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

# FLOPS LEFT WITHOUT SCAN
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
    lappend plain "[$inst getName] ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers have no scan twin: [lrange $plain 0 9]"
}
puts "SCAN swapped $swapped flops"

# CHAIN PLAN
# Each flop's clock is traced back through buffers and clock gates to its
# port. The core flops share the clk chains in name order, which keeps a
# unit's flops together; ring_clk flops have their own chain.
source $::env(PROJECT_ROOT)/flow/$level/settings.tcl
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq "NULL"} { return "" }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} { set input [$driver findITerm A] }
    if {$input eq "NULL"} { return "" }
    set net [$input getNet]
  }
  return ""
}

set flops [dict create clk {} ring_clk {}]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $clock]} { error "[$inst getName] is clocked from '$clock'" }
  dict lappend flops $clock [$inst getName]
}

set plan [open $::env(STAGE_DIR)/scan_chains.txt w]
set core_flops [dict get $flops clk]
set chain_count [llength $scan_core_chains]
set per_chain [expr {([llength $core_flops] + $chain_count - 1) / $chain_count}]
foreach chain $scan_core_chains {
  foreach name [lrange $core_flops 0 [expr {$per_chain - 1}]] {
    puts $plan "$chain clk $name"
  }
  set core_flops [lrange $core_flops $per_chain end]
}
foreach name [dict get $flops ring_clk] {
  puts $plan "$scan_ring_chain ring_clk $name"
}
close $plan
puts "SCAN [llength [dict get $flops clk]] clk flops on $chain_count chains of up to $per_chain,\
  [llength [dict get $flops ring_clk]] ring_clk flops on chain $scan_ring_chain"
write_db $::env(OUTPUT_DB)
