source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set started [clock seconds]
load_corners 12_final
add_shift_mode
set_propagated_clock [all_clocks]
bank_hold_margin
set reports $::env(REPORTS_DIR)
set variant_place $::env(ECO_PLACE_DIR)
set variant_final $::env(ECO_FINAL_DIR)
if {[file normalize $variant_place] eq [file normalize $::env(PLACE_DIR)]} {
  error "the variant would overwrite the base in $::env(PLACE_DIR)"
}

proc worst_slacks {} {
  set slacks {}
  foreach scene [sta::scenes] {
    foreach side {max min} {
      lappend slacks [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
    }
  }
  return $slacks
}

read_spef $::env(ECO_BASE_SPEF)
report_corners eco_metal_before
set slacks_before [worst_slacks]

proc find_pin {reference} {
  set cut [string last / $reference]
  set name [string range $reference 0 [expr {$cut - 1}]]
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$cut < 1 || $inst eq "NULL"} {
    error "no instance $name for pin $reference"
  }
  set iterm [$inst findITerm [string range $reference [expr {$cut + 1}] end]]
  if {$iterm eq "NULL"} {
    error "no pin $reference"
  }
  return $iterm
}

proc find_net {reference} {
  if {[string match pin:* $reference]} {
    set net [[find_pin [string range $reference 4 end]] getNet]
  } else {
    set net [[block] findNet $reference]
  }
  if {$net eq "NULL"} {
    error "no net $reference"
  }
  return $net
}

proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[$load getSigType] eq "CLOCK"} {
          return 1
        }
      }
    }
  }
  return 0
}

# leaf nets of a clock's own tree: reached from the port, or from a clock gate's output, through
# buffers and an even number of inverters, with register clock pins on them; the nets behind
# another clock gate are left out, because a register there would take that gate's enable
proc clock_leaves {root} {
  set bterm [[block] findBTerm $root]
  if {$bterm ne "NULL"} {
    set net [$bterm getNet]
  } else {
    set net [find_net $root]
  }
  set leaves {}
  set pending [list $net 0]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net inversions]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet] [expr {$inversions + [string match INV* $master]}]
          }
        }
      } elseif {[$iterm getSigType] eq "CLOCK" && [[$inst getMaster] isSequential] && ![drives_clock $inst]} {
        incr sinks
      }
    }
    if {$sinks > 0 && $inversions % 2 == 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc nearest_leaf {port inst} {
  lassign [inst_center $inst] x y
  set best NULL
  set best_distance 0
  foreach net [clock_leaves $port] {
    foreach iterm [$net getITerms] {
      # registers only: a net that also feeds the next level of buffers arrives early
      if {[$iterm getSigType] ne "CLOCK" || ![[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      lassign [inst_center [$iterm getInst]] pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "clock $port has no leaf net"
  }
  puts [format "%s joins leaf net %s of %s, whose nearest register is %.2f um away" \
    [$inst getName] [$best getName] $port [to_um $best_distance]]
  return $best
}

# the driver of a tie net has no signal input
proc tie_net {net} {
  set drivers 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    incr drivers
    foreach pin [[$iterm getInst] getITerms] {
      if {[$pin getIoType] eq "INPUT" && [$pin getSigType] ni {POWER GROUND}} {
        return 0
      }
    }
  }
  return [expr {$drivers == 1}]
}

proc wire_lengths {} {
  set lengths [dict create]
  foreach net [[block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      dict set lengths [$net getName] [$wire getLength]
    }
  }
  return $lengths
}

# scan flip-flops that a net reaches through buffers, inverters and lockup latches, with the
# latches passed on the way
proc scan_successors {net} {
  set found {}
  set latches 0
  set pending [list $net]
  set visited [dict create]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|DLL)} $master]} {
        incr latches [string match DLL* $master]
        foreach output [$inst getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return [list $found $latches]
}

set lengths_before [wire_lengths]

# cells before the change
set cells [dict create]
foreach inst [[block] getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# patch: one pin a line, the net that it joins and the net that it leaves; every reference is
# resolved on the base before the first edit
set lines {}
set created {}
set patch [open $::env(ECO_PATCH)]
set number 0
foreach line [split [read $patch] \n] {
  incr number
  set line [string trim [regsub {#.*} $line {}]]
  if {$line eq ""} {
    continue
  }
  if {[llength $line] != 3} {
    error "$::env(ECO_PATCH):$number: want a pin, a net and the net it replaces"
  }
  lassign $line pin_name target replaces
  set iterm [find_pin $pin_name]
  set present [$iterm getNet]
  switch -glob -- $replaces {
    open {
      set expected [expr {$present eq "NULL"}]
    }
    tie {
      set expected [expr {$present ne "NULL" && [tie_net $present]}]
    }
    default {
      set expected [expr {$present eq [find_net $replaces]}]
    }
  }
  if {!$expected} {
    set found [expr {$present eq "NULL" ? "no net" : "net [$present getName]"}]
    error "$::env(ECO_PATCH):$number: $pin_name is on $found, not on $replaces"
  }
  switch -glob -- $target {
    new:* {
      set net [string range $target 4 end]
      if {[[block] findNet $net] ne "NULL" && $net ni $created} {
        error "$::env(ECO_PATCH):$number: net $net exists already"
      }
      if {$net ni $created} {
        lappend created $net
      }
    }
    leaf:* {
      set net [nearest_leaf [string range $target 5 end] [$iterm getInst]]
    }
    default {
      set net [find_net $target]
    }
  }
  lappend lines $iterm $net $present
}
close $patch

# connections
global_route -start_incremental
set touched [dict create]
foreach name $created {
  if {[[block] findNet $name] eq "NULL"} {
    odb::dbNet_create [block] $name
  }
}

# spares are dont_touch, so that no repair takes them; they keep the mark once connected
foreach {iterm net present} $lines {
  if {$net in $created} {
    set net [[block] findNet $net]
  }
  set objects [list [$iterm getInst] $net]
  if {$present ne "NULL"} {
    lappend objects $present
  }
  set kept [lmap object $objects { $object isDoNotTouch }]
  foreach object $objects {
    $object setDoNotTouch 0
  }
  if {$present ne "NULL"} {
    $iterm disconnect
    dict set touched [$present getName] $present
  }
  $iterm connect $net
  foreach object $objects mark $kept {
    $object setDoNotTouch $mark
  }
  dict set touched [$net getName] $net
  puts "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]: [expr {$present eq "NULL" ? "open" : [$present getName]}] -> [$net getName]"
}

# every touched net keeps one driver
dict for {name net} $touched {
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr [expr {[$iterm getIoType] eq "OUTPUT" ? "drivers" : "loads"}]
  }
  foreach bterm [$net getBTerms] {
    incr [expr {[$bterm getIoType] eq "INPUT" ? "drivers" : "loads"}]
  }
  if {$drivers != 1} {
    error "net $name has $drivers drivers after the patch"
  }
  if {$loads == 0} {
    puts "net $name drives nothing after the patch"
  }
}

# only the touched nets are routed again
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $reports/eco_metal_congestion.rpt
detailed_route \
  -output_drc $reports/eco_metal_drc.rpt \
  -droute_end_iter $::env(DRT_END_ITERATION) \
  -verbose 1

set markers 0
if {[file exists $reports/eco_metal_drc.rpt]} {
  set report [open $reports/eco_metal_drc.rpt]
  foreach line [split [read $report] \n] {
    incr markers [string match "violation type*" $line]
  }
  close $report
}
puts "detailed routing left $markers violations"
puts "antenna violations after routing: [check_antennas -report_file $reports/eco_metal_antenna.rpt]"
if {$markers > 0} {
  error "detailed routing left $markers violations"
}

# base layers: every cell, fill included, stays as it was
set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {![dict exists $cells $name] || [dict get $cells $name] ne $now} {
    incr changed
  }
}
if {$changed > 0 || [llength [[block] getInsts]] != [dict size $cells]} {
  error "the patch added, removed or moved cells ($changed changed)"
}

# spares taken into use: those that the list names, and the tie cells that now drive a pin of
# the design
set used [dict create]
foreach {iterm net present} $lines {
  set inst [$iterm getInst]
  if {[string match $::env(SPARE_PATTERN) [$inst getName]]} {
    dict set used [$inst getName] 1
  }
  if {$net in $created} {
    set net [[block] findNet $net]
  }
  foreach driver [$net getITerms] {
    if {[$driver getIoType] eq "OUTPUT" && [string match $::env(SPARE_PATTERN) [[$driver getInst] getName]]} {
      dict set used [[$driver getInst] getName] 1
    }
  }
}
file mkdir $variant_place
set listing [open $variant_place/spares_used.txt w]
foreach name [lsort [dict keys $used]] {
  puts $listing $name
}
close $listing
set listing [open $variant_place/eco_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing [string map {\\ ""} $name]
}
close $listing

# the chains walked again from each scan input, with the spare flip-flops that joined them
set listing [open $variant_place/scan_chains.csv w]
puts $listing "chain,scan_in,scan_out,length,lockup_latches,instances"
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  set scan_in "$::env(SCAN_IN_PORTS)\[$chain\]"
  set scan_out "$::env(SCAN_OUT_PORTS)\[$chain\]"
  set net [[[block] findBTerm [string map {\\ ""} $scan_in]] getNet]
  set names {}
  set latches 0
  while 1 {
    lassign [scan_successors $net] found passed
    incr latches $passed
    if {[llength $found] == 0} {
      break
    }
    if {[llength $found] > 1} {
      error "chain $chain branches after [llength $names] flip-flops"
    }
    set flop [lindex $found 0]
    if {[lsearch -exact $names [string map {\\ ""} [$flop getName]]] >= 0} {
      error "chain $chain meets [$flop getName] again"
    }
    lappend names [string map {\\ ""} [$flop getName]]
    set net [[$flop findITerm QN] getNet]
  }
  puts $listing "$chain,[string map {\\ ""} $scan_in],[string map {\\ ""} $scan_out],[llength $names],$latches,[join $names { }]"
}
close $listing

# the stage's record
set added 0
dict for {name length} [wire_lengths] {
  set before [expr {[dict exists $lengths_before $name] ? [dict get $lengths_before $name] : 0}]
  set added [expr {$added + $length - $before}]
}
set record [open $reports/eco_metal_record.txt w]
puts $record "spares used: [dict size $used]"
foreach name [lsort [dict keys $used]] {
  puts $record "  [format %-24s $name] [[[[block] findInst $name] getMaster] getName]"
}
puts $record "cells added 0, removed 0, resized 0, moved 0 (of [dict size $cells])"
puts $record "nets rerouted: [dict size $touched] touched"
puts $record [format "wire length added: %.2f um" [to_um $added]]
puts $record "detailed routing stopped with DRT-1231: no"
close $record

# the database and DEF are written ahead of extraction, which drops the router's patches
file mkdir $variant_place $variant_final
write_db $variant_place/12_final.odb
write_def $variant_final/$::env(DESIGN_NAME).def
write_verilog $variant_final/$::env(DESIGN_NAME).v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $variant_place/eco_metal.spef
read_spef $variant_place/eco_metal.spef
report_corners eco_metal

# paths into and out of the flops that the patch touched
set flops {}
foreach {iterm net present} $lines {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] && [$inst getName] ni $flops} {
    lappend flops [$inst getName]
  }
}
set report [open $reports/eco_metal_paths.rpt w]
close $report
foreach name $flops {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  foreach scene {slow fast shift_slow shift_fast} {
    foreach side {max min} {
      foreach direction {-to -from} {
        report_checks -corner $scene -path_delay $side $direction $cell \
          -format full_clock_expanded >> $reports/eco_metal_paths.rpt
      }
    }
  }
}

set seconds [expr {[clock seconds] - $started}]
set record [open $reports/eco_metal_record.txt a]
puts $record [format "%-12s %-6s %10s %10s" scene check before_ps after_ps]
set checks {}
foreach scene [sta::scenes] {
  lappend checks [$scene name] setup [$scene name] hold
}
foreach {scene check} $checks before $slacks_before after [worst_slacks] {
  puts $record [format "%-12s %-6s %10.1f %10.1f" $scene $check $before $after]
}
puts $record "stage time: $seconds s"
close $record
puts "metal-only change took $seconds s"
