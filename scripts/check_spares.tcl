source flow/common.tcl
source flow/spare_plan.tcl

set failures 0

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc finish {} {
  global failures
  if {$failures > 0} {
    puts "spare check: $failures failed"
    exit 1
  }
  puts "spare check: all passed"
  exit 0
}

proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 3] ", "][expr {[llength $names] > 4 ? ", ..." : ""}])"
}

foreach file [list $::env(CHECK_DB) $::env(SPARE_LISTING)] {
  if {![file readable $file]} {
    verdict 0 inputs "can't read $file"
    finish
  }
}

# spares that a change took into use, one name a line; no list means none
set used [dict create]
set used_list ""
if {[info exists ::env(SPARE_USED_LIST)]} {
  set used_list [string trim $::env(SPARE_USED_LIST)]
}
if {$used_list ne ""} {
  if {![file isfile $used_list] || ![file readable $used_list]} {
    verdict 0 inputs "can't read the list of spares in use $used_list"
    finish
  }
  set handle [open $used_list]
  foreach line [split [read $handle] \n] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set used $name 1
    }
  }
  close $handle
}

read_db $::env(CHECK_DB)

# planned places, as the spare stage wrote them
set planned [dict create]
set listing [open $::env(SPARE_LISTING)]
gets $listing
while {[gets $listing line] >= 0} {
  lassign [split $line ,] island zone name master x y orient
  dict set planned $name [list $island $master $x $y $orient]
}
close $listing

set islands [spare_islands]
set island_cells [spare_island_cells]
set expected [dict create]
foreach island $islands {
  foreach entry $island_cells {
    lassign $entry kind index master
    dict set expected [spare_name [lindex $island 0] $kind $index] [list [lindex $island 0] $kind $master]
  }
}
set unlisted {}
dict for {name entry} $expected {
  if {![dict exists $planned $name]} {
    lappend unlisted $name
  }
}
set unplanned {}
dict for {name entry} $planned {
  if {![dict exists $expected $name]} {
    lappend unplanned $name
  }
}
verdict [expr {[llength $unlisted] == 0 && [llength $unplanned] == 0}] plan \
  "[llength $islands] islands of [llength $island_cells] cells in the settings, [dict size $planned] cells in\
 $::env(SPARE_LISTING), [llength $unlisted] missing from it[some $unlisted], [llength $unplanned] not in the\
 settings[some $unplanned]"

# spares by name; a cell of the spare pattern that the plan lacks is a stray
set found [dict create]
set strays {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $expected $name]} {
    dict set found $name $inst
  } elseif {[string match $::env(SPARE_PATTERN) $name]} {
    lappend strays $name
  }
}
verdict [expr {[llength $strays] == 0}] names "[llength $strays] cells named like spares outside the plan[some $strays]"

# islands: contents, cells and places
set kind_names [lmap kind [spare_kinds] { lindex $kind 0 }]
set island_centers {}
set shift_limit $::env(SPARE_SHIFT_MAX)
foreach island $islands {
  lassign $island number zone target_x target_y reach
  set counts [dict create]
  set missing {}
  set resized {}
  set moved {}
  set loose {}
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach entry $island_cells {
    lassign $entry kind index master
    set name [spare_name $number $kind $index]
    if {![dict exists $found $name]} {
      lappend missing $name
      continue
    }
    set inst [dict get $found $name]
    dict incr counts $kind
    if {[[$inst getMaster] getName] ne $master} {
      lappend resized "$name [[$inst getMaster] getName]"
    }
    lassign [inst_box $inst] bx0 by0 bx1 by1
    set x0 [expr {min($x0, $bx0)}]
    set y0 [expr {min($y0, $by0)}]
    set x1 [expr {max($x1, $bx1)}]
    set y1 [expr {max($y1, $by1)}]
    if {[dict exists $planned $name]} {
      lassign [dict get $planned $name] - - plan_x plan_y plan_orient
      if {abs($bx0 - $plan_x) > 0.0005 || abs($by0 - $plan_y) > 0.0005 || [$inst getOrient] ne $plan_orient} {
        lappend moved [format "%s at %.3f %.3f %s" $name $bx0 $by0 [$inst getOrient]]
      }
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend loose "$name [$inst getPlacementStatus]"
    }
  }
  set short {}
  foreach kind [concat tiehi tielo $kind_names] {
    set want 0
    foreach entry $island_cells {
      incr want [expr {[lindex $entry 0] eq $kind}]
    }
    set have [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    if {$have != $want} {
      lappend short "$kind $have of $want"
    }
  }
  set content [join [lmap kind $kind_names { format "%s %d" $kind [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}] }] ", "]
  if {[dict size $counts] == 0} {
    verdict 0 "island $number" "no cells found"
    continue
  }
  set center_x [expr {($x0 + $x1) / 2}]
  set center_y [expr {($y0 + $y1) / 2}]
  set shift [expr {hypot($center_x - $target_x, $center_y - $target_y)}]
  lappend island_centers [list $number $center_x $center_y]
  puts [format "INFO island %02d %s: %.3f %.3f to %.3f %.3f, center %.2f %.2f, %.2f um from its grid point; %s" \
    $number $zone $x0 $y0 $x1 $y1 $center_x $center_y $shift $content]
  verdict [expr {[llength $short] == 0 && [llength $missing] == 0}] "island $number contents" \
    "[llength $short] kinds off the plan[some $short], [llength $missing] missing[some $missing]"
  verdict [expr {[llength $resized] == 0}] "island $number sizes" "[llength $resized] resized[some $resized]"
  verdict [expr {[llength $moved] == 0 && [llength $loose] == 0 && $shift <= $shift_limit}] "island $number place" \
    [format "%d moved%s, %d not fixed%s, %.2f um from its grid point (limit %s um)" \
      [llength $moved] [some $moved] [llength $loose] [some $loose] $shift $shift_limit]
}

# ties and open outputs
# an unused spare input must hang on its own island's tie cell, logic on the high one and
# flip-flops on the low one, and a tie cell may feed only its own island. A spare on the list
# is exempt, but must be in use: a logic spare or flip-flop drives a load, and a tie cell a
# pin outside its island.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

set untied {}
set connected {}
set clocked {}
set foreign {}
set idle {}
set floating {}
dict for {name inst} $found {
  lassign [dict get $expected $name] number kind master
  set island_pattern [format "spare_%02d_*" $number]
  set is_tie [expr {$kind in {tiehi tielo}}]
  set listed [dict exists $used $name]

  # spares in use
  if {$listed} {
    set loaded 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {![$iterm isOutputSignal]} {
        if {$net eq "NULL"} {
          lappend floating "$name/[[$iterm getMTerm] getName]"
        }
        continue
      }
      if {$net eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {$load ne $iterm && !($is_tie && [string match $island_pattern [[$load getInst] getName]])} {
          set loaded 1
        }
      }
      if {[llength [$net getBTerms]] > 0} {
        set loaded 1
      }
    }
    if {!$loaded} {
      lappend idle $name
    }
    continue
  }

  # tie cells
  if {$is_tie} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach load [[$iterm getNet] getITerms] {
        set other [[$load getInst] getName]
        if {$load ne $iterm && ![string match $island_pattern $other]} {
          lappend foreign "$name feeds $other"
        }
      }
      if {[llength [[$iterm getNet] getBTerms]] > 0} {
        lappend foreign "$name feeds a port"
      }
    }
    continue
  }

  # unused logic and flip-flops
  set tie [spare_name $number [expr {[spare_is_flop $kind] ? "tielo" : "tiehi"}] 0]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin "$name/[[$iterm getMTerm] getName]"
    set net [$iterm getNet]
    if {[$iterm isOutputSignal]} {
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        lappend connected "$pin on [$net getName]"
      }
      continue
    }
    if {$net eq "NULL"} {
      lappend untied "$pin open"
      continue
    }
    set driver [driver_of $net]
    set source [expr {$driver eq "NULL" ? "no driver" : [[$driver getInst] getName]}]
    if {$source ne $tie} {
      lappend untied "$pin on $source"
    }
    if {[spare_is_flop $kind] && [$iterm isClocked] && ($source ne $tie || [$net getSigType] eq "CLOCK")} {
      lappend clocked "$pin on [$net getName]"
    }
  }
}
set strangers {}
foreach name [dict keys $used] {
  if {![dict exists $expected $name]} {
    lappend strangers $name
  }
}
set list_name [expr {$used_list eq "" ? "no list" : $used_list}]
verdict [expr {[llength $idle] == 0 && [llength $floating] == 0 && [llength $strangers] == 0}] used \
  "[dict size $used] spares in use ($list_name), [llength $idle] of them driving nothing[some $idle],\
 [llength $floating] of their inputs open[some $floating], [llength $strangers] names that are no spare[some $strangers]"
verdict [expr {[llength $untied] == 0 && [llength $foreign] == 0}] ties \
  "[llength $untied] unused spare inputs not on their island's tie cell[some $untied], [llength $foreign]\
 tie loads outside the island[some $foreign]"
verdict [expr {[llength $connected] == 0}] outputs "[llength $connected] unused spare outputs connected[some $connected]"
verdict [expr {[llength $clocked] == 0}] clocks \
  "[llength $clocked] unused spare flip-flop clock pins off their tie[some $clocked]"

# scan chains
set chained {}
set chained_used 0
if {![info exists ::env(SCAN_LISTING)] || ![file readable $::env(SCAN_LISTING)]} {
  verdict 0 scan "can't read the scan chain listing"
} else {
  set listing [open $::env(SCAN_LISTING)]
  gets $listing
  while {[gets $listing line] >= 0} {
    foreach name [lindex [split $line ,] end] {
      if {[dict exists $used $name]} {
        incr chained_used
      } elseif {[string match $::env(SPARE_PATTERN) $name]} {
        lappend chained $name
      }
    }
  }
  close $listing
  verdict [expr {[llength $chained] == 0}] scan \
    "[llength $chained] unused spares on a scan chain[some $chained], $chained_used spares in use on one"
}

# reach
# each logic cell's center is measured, kind by kind, to the nearest island that has a spare of
# that kind, against the reach of the zone that holds it. Tie cells are left out, since a tie net
# can take more loads.
set zones [spare_zones]
set reach_of [dict create]
foreach entry [env_list SPARE_ISLANDS] {
  lassign [split $entry :] zone columns rows reach
  dict set reach_of $zone $reach
}

proc nearest_island {x y centers} {
  set best 1e9
  set island -1
  foreach center $centers {
    lassign $center number center_x center_y
    set distance [expr {hypot($x - $center_x, $y - $center_y)}]
    if {$distance < $best} {
      set best $distance
      set island $number
    }
  }
  return [list $best $island]
}

# the islands as placed, every spare counted, are held to the zones' reach as in the base; with
# spares in use, the reach over the spares still unused is given beside it
set passes [expr {[dict size $used] > 0 ? {islands unused} : {islands}}]
foreach pass $passes {
  set skip [expr {$pass eq "unused" ? $used : [dict create]}]
  # kinds with unused spares on the same islands are measured together
  set unused_at [dict create]
  dict for {name inst} $found {
    lassign [dict get $expected $name] number kind master
    if {$kind in $kind_names && ![dict exists $skip $name]} {
      dict set unused_at $kind $number 1
    }
  }
  set groups [dict create]
  foreach kind $kind_names {
    set numbers {}
    if {[dict exists $unused_at $kind]} {
      set numbers [lsort -integer [dict keys [dict get $unused_at $kind]]]
    }
    dict lappend groups $numbers $kind
  }
  set group_kinds {}
  set group_centers {}
  dict for {numbers kinds} $groups {
    set centers {}
    foreach center $island_centers {
      if {[lindex $center 0] in $numbers} {
        lappend centers $center
      }
    }
    lappend group_kinds $kinds
    lappend group_centers $centers
  }

  set worst [dict create]
  set far {}
  set measured 0
  foreach inst [[block] getInsts] {
    set master [$inst getMaster]
    if {![$inst isPlaced] || [$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}
        || [string match $::env(SPARE_PATTERN) [$inst getName]]} {
      continue
    }
    lassign [inst_box $inst] x0 y0 x1 y1
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set zone other
    dict for {name box} $zones {
      lassign $box zx0 zy0 zx1 zy1
      if {$x >= $zx0 && $x <= $zx1 && $y >= $zy0 && $y <= $zy1} {
        set zone $name
        break
      }
    }
    set limit [expr {[dict exists $reach_of $zone] ? [dict get $reach_of $zone] : $::env(SPARE_REACH)}]
    set beyond ""
    foreach kinds $group_kinds centers $group_centers {
      lassign [nearest_island $x $y $centers] distance island
      foreach kind $kinds {
        if {![dict exists $worst $zone $kind] || $distance > [lindex [dict get $worst $zone $kind] 0]} {
          dict set worst $zone $kind [list $distance [$inst getName] $x $y $island]
        }
      }
      if {$distance > $limit && ($beyond eq "" || $distance > [lindex $beyond 1])} {
        set beyond [list [lindex $kinds 0] $distance]
      }
    }
    if {$beyond ne ""} {
      lassign $beyond kind distance
      lappend far [format "%s at %.1f %.1f is %.1f um from the nearest %s" [$inst getName] $x $y $distance $kind]
    }
    incr measured
  }

  # largest distance per zone and kind
  set largest 0.0
  set largest_at ""
  foreach zone [lsort [dict keys $worst]] {
    set limit [expr {[dict exists $reach_of $zone] ? [dict get $reach_of $zone] : $::env(SPARE_REACH)}]
    set figures {}
    set zone_largest -1
    foreach kind $kind_names {
      lassign [dict get $worst $zone $kind] distance name x y island
      lappend figures [format "%s %.2f" $kind $distance]
      if {$distance > $zone_largest} {
        set zone_largest $distance
        set farthest [format "%s %.2f um, %s at %.2f %.2f to island %02d" $kind $distance $name $x $y $island]
      }
    }
    puts "INFO reach $pass $zone (limit $limit um): [join $figures ", "]; farthest $farthest"
    if {$zone_largest > $largest} {
      set largest $zone_largest
      set largest_at "[lindex $farthest 0] in $zone"
    }
  }
  if {$pass eq "islands"} {
    verdict [expr {$measured > 0 && [llength $island_centers] > 0 && [llength $far] == 0}] reach \
      [format "%d logic cells, measured per kind to the nearest island, largest %.2f um (%s),\
   %d beyond their zone's reach%s" $measured $largest $largest_at [llength $far] [some $far]]
  } else {
    puts [format "INFO reach over the unused spares: largest %.2f um (%s), %d logic cells beyond the\
   base's reach of their zone, which binds the base alone" $largest $largest_at [llength $far]]
  }
}

# spare area by kind
set total 0.0
foreach entry $island_cells {
  lassign $entry kind index master
  if {$index == 0} {
    set count 0
    foreach other $island_cells {
      incr count [expr {[lindex $other 0] eq $kind}]
    }
    set cell [[ord::get_db] findMaster $master]
    set area [expr {[to_um [$cell getWidth]] * [to_um [$cell getHeight]] * $count * [llength $islands]}]
    set total [expr {$total + $area}]
    puts [format "INFO kind %-6s %-22s %4d cells, %7.2f um2" $kind $master [expr {$count * [llength $islands]}] $area]
  }
}
set recorded [odb::dbDoubleProperty_find [block] spare_cell_area]
set synthesized [odb::dbDoubleProperty_find [block] synth_cell_area]
if {$recorded eq "NULL" || $synthesized eq "NULL"} {
  verdict 0 area "the database does not record the spare area in the start"
} else {
  set netlist [expr {[$synthesized getValue] - [$recorded getValue]}]
  verdict [expr {abs([$recorded getValue] - $total) < 0.01}] area \
    [format "%.2f um2 in %d islands, %.2f um2 counted in the start, %.2f%% of the %.1f um2 of synthesized cells" \
      $total [llength $islands] [$recorded getValue] [expr {100.0 * $total / $netlist}] $netlist]
}

finish
