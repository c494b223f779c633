source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
set started [clock seconds]
load_corners 12_final
add_shift_mode
set_propagated_clock [all_clocks]
bank_hold_margin
set reports $::env(REPORTS_DIR)
set variant $::env(ECO_DIR)

read_spef $::env(ECO_BASE_SPEF)
report_corners eco_metal_before

proc find_pin {reference} {
  set cut [string last / $reference]
  set name [string range $reference 0 [expr {$cut - 1}]]
  set inst [[block] findInst $name]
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

# leaf nets of a clock's own tree: reached from the port through buffers and an even number
# of inverters, with register clock pins on them; the nets behind a clock gate are left out,
# because a register there would take the gate's enable
proc clock_leaves {port} {
  set bterm [[block] findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no clock port $port"
  }
  set leaves {}
  set pending [list [$bterm getNet] 0]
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
  puts [format "%s joins leaf net %s of %s, whose nearest pin is %.2f um away" \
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

# the database and DEF are written ahead of extraction, which drops the router's patches
file mkdir $variant/place $variant/final
write_db $variant/place/12_final.odb
write_def $variant/final/$::env(DESIGN_NAME).def
write_verilog $variant/final/$::env(DESIGN_NAME).v

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $variant/place/eco_metal.spef
read_spef $variant/place/eco_metal.spef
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
  foreach scene {slow fast} {
    foreach side {max min} {
      foreach direction {-to -from} {
        report_checks -corner $scene -path_delay $side $direction $cell \
          -format full_clock_expanded >> $reports/eco_metal_paths.rpt
      }
    }
  }
}

puts "metal-only change took [expr {[clock seconds] - $started}] s"
