read_db $::env(CASE_IN)
set block [ord::get_db_block]

# scan_out[0] is gated with scan_en where test_mode belongs
set port_net [[$block findBTerm {scan_out[0]}] getNet]
set buffer NULL
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    set buffer [$iterm getInst]
  }
}
if {$buffer eq "NULL"} {
  error "scan_out\[0\] has no driver"
}
set buffer_input [$buffer findITerm A]
set chain_end [$buffer_input getNet]
set gate [odb::dbInst_create $block [[ord::get_db] findMaster AND2x2_ASAP7_75t_R] case_scan_out_gate]
$gate setLocation {*}[$buffer getLocation]
$gate setPlacementStatus PLACED
set gated [odb::dbNet_create $block case_scan_out_gated]
[$gate findITerm A] connect $chain_end
[$gate findITerm B] connect [[$block findBTerm scan_en] getNet]
[$gate findITerm Y] connect $gated
$buffer_input disconnect
$buffer_input connect $gated

write_db $::env(CASE_OUT)
