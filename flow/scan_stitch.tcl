source flow/common.tcl
load_stage 8_global_place

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc center {inst} {
  lassign [inst_box $inst] x0 y0 x1 y1
  return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# the clock port behind a net, through buffers, inverters and clock gates
set clock_roots [dict create]
proc clock_root {net} {
  global clock_roots
  set start $net
  if {[dict exists $clock_roots $start]} {
    return [dict get $clock_roots $start]
  }
  for {set depth 0} {$depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports] > 0} {
      dict set clock_roots $start [[lindex $ports 0] getName]
      return [dict get $clock_roots $start]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[$inst findITerm GCLK] ne "NULL" && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength [signal_inputs $inst]] == 1} {
      set net [[lindex [signal_inputs $inst] 0] getNet]
    } else {
      break
    }
    if {$net eq "NULL"} {
      break
    }
  }
  error "no clock port found behind net [$start getName]"
}

proc port_place {bterm} {
  set box [$bterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[plain_name $inst]_$pin"]
    $iterm connect $net
  }
  return $net
}

# scan flops with their clock domain and place; spare flops stay off the chains
set flops {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL" || [string match $::env(SPARE_PATTERN) [$inst getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "[plain_name $inst] has no clock"
  }
  lassign [center $inst] x y
  lappend flops [list $inst [clock_root $clock] $x $y]
}
set flop_count [llength $flops]
set domains [lsort -unique [lmap flop $flops { lindex $flop 1 }]]
puts "scan flops: $flop_count in domains $domains"

# chain regions
# the smaller domains go first and the core clock's flops follow in bands from south to
# north, so that every chain crosses domains at most once and ends on the main domain
set sizes {}
foreach domain $domains {
  lappend sizes [list $domain [llength [lsearch -all -index 1 $flops $domain]]]
}
set ordered {}
foreach entry [lsort -integer -index 1 $sizes] {
  set domain [lindex $entry 0]
  set members [lsearch -all -inline -index 1 $flops $domain]
  lappend ordered {*}[lsort -real -index 3 $members]
}

set chain_count $::env(SCAN_CHAINS)
set regions {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $flop_count / $chain_count}]
  set last [expr {($chain + 1) * $flop_count / $chain_count - 1}]
  lappend regions [lrange $ordered $first $last]
}

# serpentine walk
# columns run north and south by turns, and there is an even number of them, so that a
# walk ends on the same side of its region as it starts, next to the scan pins
proc serpentine {members} {
  set xs [lmap member $members { lindex $member 2 }]
  set ys [lmap member $members { lindex $member 3 }]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set width [expr {max($x1 - $x0, 1.0)}]
  set height [expr {max($y1 - $y0, 1.0)}]
  set pitch [expr {sqrt(2.0 * $width * $height / [llength $members])}]
  set columns [expr {max(2, 2 * round($width / $pitch / 2))}]
  set keyed {}
  foreach member $members {
    lassign $member inst domain x y
    set column [expr {min($columns - 1, int(($x - $x0) / $width * $columns))}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $member]
  }
  # lsort is stable, so the column wins over the place along it
  set keyed [lsort -integer -index 0 [lsort -real -index 1 $keyed]]
  return [lmap entry $keyed { lindex $entry 2 }]
}

# a synchronizer's first stage may drive only its second stage, so it must never end a
# chain or stand before a lockup latch; it trades places with the nearest flop before it
proc keep_off_end {members} {
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [plain_name [lindex $members $index 0]]
    if {![string match $::env(SCAN_SYNC_FIRST_STAGES) $name]} {
      break
    }
  }
  if {$index < 0} {
    error "a chain segment holds only synchronizer first stages"
  }
  if {$index < $last} {
    set swap [lindex $members $index]
    lset members $index [lindex $members $last]
    lset members $last $swap
  }
  return $members
}

set main_domain [lindex [lsort -integer -index 1 $sizes] end 0]
set chains {}
foreach region $regions {
  set chain {}
  set region_domains {}
  foreach member $region {
    if {[lindex $member 1] ni $region_domains} {
      lappend region_domains [lindex $member 1]
    }
  }
  foreach domain $region_domains {
    set segment [serpentine [lsearch -all -inline -index 1 $region $domain]]
    lappend chain {*}[keep_off_end $segment]
  }
  if {[lindex $chain end 1] ne $main_domain} {
    error "chain [llength $chains] would end in the [lindex $chain end 1] domain"
  }
  lappend chains $chain
}

# stitching
set lockup_master [[ord::get_db] findMaster $::env(SCAN_LOCKUP_CELL)]
if {$lockup_master eq "NULL"} {
  error "no master $::env(SCAN_LOCKUP_CELL)"
}
set gate_master [[ord::get_db] findMaster $::env(SCAN_OUT_GATE_CELL)]
if {$gate_master eq "NULL"} {
  error "no master $::env(SCAN_OUT_GATE_CELL)"
}
set test_mode_port [[block] findBTerm $::env(TEST_MODE_PORT)]
if {$test_mode_port eq "NULL" || [$test_mode_port getNet] eq "NULL"} {
  error "no net on port $::env(TEST_MODE_PORT)"
}
set test_mode_net [$test_mode_port getNet]
set listing [open $::env(PLACE_DIR)/scan_chains.csv w]
puts $listing "chain,scan_in,scan_out,length,lockup_latches,instances"
set lockups {}
set gates {}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [[block] findBTerm "$::env(SCAN_IN_PORTS)\[$chain\]"]
  set scan_out [[block] findBTerm "$::env(SCAN_OUT_PORTS)\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "chain $chain has no scan ports"
  }
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] [$scan_in getName]]
    $scan_in connect $net
  }
  set previous {}
  set names {}
  set latches 0
  set wire 0.0
  lassign [port_place $scan_in] last_x last_y

  foreach member [lindex $chains $chain] {
    lassign $member inst domain x y

    # the lockup latch holds the launching flop's bit through the high phase of its clock,
    # so the next domain's flop still takes it when its own edge comes late
    if {$previous ne "" && [lindex $previous 1] ne $domain} {
      set launcher [lindex $previous 0]
      set latch_name "scan_lockup_${chain}_$latches"
      set latch [odb::dbInst_create [block] $lockup_master $latch_name]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$launcher findITerm CLK] getNet]
      set net [output_net $latch Q]
      $latch setLocation {*}[$launcher getLocation]
      $latch setOrient [$launcher getOrient]
      $latch setPlacementStatus PLACED
      lappend names $latch_name
      lappend lockups $latch
      incr latches
    }

    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
    set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
    lappend names [plain_name $inst]
    set previous $member
  }

  # the chain end takes over the port buffer from the tie cell
  set port_net [$scan_out getNet]
  set buffer [driver_of $port_net]
  if {$buffer eq "NULL" || [llength [signal_inputs [$buffer getInst]]] != 1} {
    error "[$scan_out getName] has no port buffer"
  }
  set buffer_input [lindex [signal_inputs [$buffer getInst]] 0]
  set tie_net [$buffer_input getNet]
  set tie [driver_of $tie_net]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "[$scan_out getName] is not tied low, so the design is stitched already"
  }
  # outside test mode the port stays low, as it was before stitching
  set gate [odb::dbInst_create [block] $gate_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $test_mode_net
  set gated_net [output_net $gate Y]
  $gate setLocation {*}[[$buffer getInst] getLocation]
  $gate setOrient [[$buffer getInst] getOrient]
  $gate setPlacementStatus PLACED
  lappend gates $gate
  $buffer_input disconnect
  $buffer_input connect $gated_net
  if {[llength [$tie_net getITerms]] == 1} {
    puts "removed tie cell [[$tie getInst] getName]"
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }

  lassign [port_place $scan_out] x y
  set wire [expr {$wire + abs($x - $last_x) + abs($y - $last_y)}]

  set length [llength [lindex $chains $chain]]
  puts [format "chain %d: %d flip-flops, %d lockup latches, %.0f um of scan wiring" \
    $chain $length $latches $wire]
  puts $listing "$chain,[$scan_in getName],[$scan_out getName],$length,$latches,[join $names { }]"
}
close $listing

# balance
set lengths [lmap chain $chains { llength $chain }]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set stitched [tcl::mathop::+ {*}$lengths]
puts [format "stitched %d of %d flip-flops into %d chains of %d to %d, spread %.2f%%, %d lockup latches" \
  $stitched $flop_count $chain_count $shortest $longest $spread [llength $lockups]]
if {$stitched != $flop_count || $spread > $::env(SCAN_BALANCE_PCT)} {
  error "chains are incomplete or out of balance"
}

# legalize the latches and gates next to their neighbours
# every other cell is locked meanwhile, because the legalizer would otherwise shift
# cells all over the die to tidy the rows
set held {}
foreach inst [[block] getInsts] {
  if {$inst ni $lockups && $inst ni $gates && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

save_stage 9_scan_stitch 1
write_verilog $::env(PLACE_DIR)/9_scan_stitch.v
