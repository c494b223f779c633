read_db $::env(CASE_IN)
set block [ord::get_db_block]
set db [ord::get_db]

proc place_at {inst other} {
  $inst setLocation {*}[$other getLocation]
  $inst setPlacementStatus PLACED
}

# a run of buffers in front of pin, as hold repair leaves it
proc buffer_run {pin count name} {
  global block db
  set net [$pin getNet]
  $pin disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] ${name}_$index]
    place_at $buffer [$pin getInst]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    [$buffer findITerm Y] connect $net
  }
  $pin connect $net
}

# every scan_out gated with test_mode two buffers ahead of its port buffer, and eight buffers
# in front of the scan input of one flop in each chain, which leaves legal chains
set test_mode [[$block findBTerm $::env(TEST_MODE_PORT)] getNet]
set handle [open $::env(CASE_LISTING)]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
foreach row $rows {
  set fields [split $row ,]
  set chain [lindex $fields 0]
  set port_net [[$block findBTerm [lindex $fields 2]] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set buffer_input [$buffer findITerm A]
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_R] case_gate_$chain]
  place_at $gate $buffer
  set gated [odb::dbNet_create $block case_gated_$chain]
  [$gate findITerm A] connect [$buffer_input getNet]
  [$gate findITerm B] connect $test_mode
  [$gate findITerm Y] connect $gated
  $buffer_input disconnect
  $buffer_input connect $gated
  buffer_run $buffer_input 2 case_out_$chain

  foreach name [lrange [lindex $fields end] 100 end] {
    set flop [$block findInst $name]
    if {[$flop findITerm SI] ne "NULL"} {
      break
    }
  }
  buffer_run [$flop findITerm SI] 8 case_hold_$chain
}

write_db $::env(CASE_OUT)
