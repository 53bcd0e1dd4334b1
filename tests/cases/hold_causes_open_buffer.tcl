read_db $::env(GOOD_DB)
set block [ord::get_db_block]

# OPEN HOLD BUFFER
# The first hold buffer's loads move to its input net, and its output is
# left driving a net of its own with no load.
set buffer NULL
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold\d+$} [$inst getName]]} {
    set buffer $inst
    break
  }
}
if {$buffer eq "NULL"} { error "no hold buffer in $::env(GOOD_DB)" }
set input_net [[$buffer findITerm A] getNet]
set output [$buffer findITerm Y]
foreach pin [[$output getNet] getITerms] {
  if {[$pin isInputSignal]} {
    $pin disconnect
    $pin connect $input_net
  }
}
$output disconnect
$output connect [odb::dbNet_create $block [$buffer getName]_open]
puts "[$buffer getName] drives [[$output getNet] getName], which has no load"
write_db $::env(BAD_DB)
