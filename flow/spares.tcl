source flow/common.tcl
source flow/spare_plan.tcl
load_stage 7_slices

lassign [site_size] site_width row_height
set site [to_dbu $site_width]
set height [to_dbu $row_height]
lassign [core_box] core_x0 core_y0
set origin_x [to_dbu $core_x0]
set origin_y [to_dbu $core_y0]

# free sites
# a row loses its placed cells, the slice boxes, which their registers need for later
# legalization, and the keep-out of each bank
set row_spans [dict create]
set row_orient [dict create]
foreach row [[block] getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
  dict set row_orient [$box yMin] [$row getOrient]
}

set obstacles {}
set halo_x [to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [to_dbu $::env(MACRO_ROWS_HALO_Y)]
foreach inst [[block] getInsts] {
  if {![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
      [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  } else {
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach region [[block] getRegions] {
  if {[string match slice_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set blocked [dict create]
foreach obstacle $obstacles {
  lassign $obstacle x0 y0 x1 y1
  set first [expr {max(0, ($y0 - $origin_y) / $height)}]
  set last [expr {($y1 - $origin_y + $height - 1) / $height - 1}]
  for {set index $first} {$index <= $last} {incr index} {
    dict lappend blocked [expr {$origin_y + $index * $height}] [list $x0 $x1]
  }
}

proc free_spans {y} {
  global row_spans blocked
  if {![dict exists $row_spans $y]} {
    return {}
  }
  set cuts {}
  if {[dict exists $blocked $y]} {
    set cuts [lsort -integer -index 0 [dict get $blocked $y]]
  }
  set free {}
  foreach span [lsort -integer -index 0 [dict get $row_spans $y]] {
    lassign $span start end
    foreach cut $cuts {
      lassign $cut a b
      if {$b <= $start || $a >= $end} {
        continue
      }
      if {$a > $start} {
        lappend free [list $start $a]
      }
      set start [expr {max($start, $b)}]
    }
    if {$start < $end} {
      lappend free [list $start $end]
    }
  }
  return $free
}

proc intersect_spans {a b} {
  set common {}
  foreach first $a {
    foreach second $b {
      set x0 [expr {max([lindex $first 0], [lindex $second 0])}]
      set x1 [expr {min([lindex $first 1], [lindex $second 1])}]
      if {$x0 < $x1} {
        lappend common [list $x0 $x1]
      }
    }
  }
  return $common
}

# island rows
# the cells are dealt widest first to the shorter row, so the island is close to square
set masters [dict create]
set dealt {}
foreach entry [spare_island_cells] {
  set master [[ord::get_db] findMaster [lindex $entry 2]]
  if {$master eq "NULL"} {
    error "no master [lindex $entry 2] for the spares"
  }
  dict set masters [lindex $entry 2] $master
  lappend dealt [list {*}$entry [$master getWidth]]
}
set island_rows {}
set row_widths {}
for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
  lappend island_rows {}
  lappend row_widths 0
}
foreach entry [lsort -integer -decreasing -index 3 $dealt] {
  set row 0
  for {set index 1} {$index < [llength $row_widths]} {incr index} {
    if {[lindex $row_widths $index] < [lindex $row_widths $row]} {
      set row $index
    }
  }
  lset island_rows $row [concat [lindex $island_rows $row] [list $entry]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $entry 3]}]
}
set island_width [tcl::mathfunc::max {*}$row_widths]
set island_height [expr {$::env(SPARE_ROWS) * $height}]
puts [format "island of %d cells, %.3f x %.3f um" [llength $dealt] [to_um $island_width] [to_um $island_height]]

# island places
# each island takes the free rectangle nearest its grid point
set shift_limit [to_dbu $::env(SPARE_SHIFT_MAX)]
set listing [open $::env(PLACE_DIR)/spares.csv w]
puts $listing "island,zone,name,master,x,y,orient,target_x,target_y"
set spares 0
foreach island [spare_islands] {
  lassign $island number zone target_x target_y reach
  set want_x [expr {[to_dbu $target_x] - $island_width / 2}]
  set want_y [expr {[to_dbu $target_y] - $island_height / 2}]
  set center_row [expr {round(double($want_y - $origin_y) / $height)}]
  set reach_rows [expr {$shift_limit / $height + 1}]
  set best ""
  for {set offset -$reach_rows} {$offset <= $reach_rows} {incr offset} {
    set y [expr {$origin_y + ($center_row + $offset) * $height}]
    set common [free_spans $y]
    for {set row 1} {$row < $::env(SPARE_ROWS)} {incr row} {
      set common [intersect_spans $common [free_spans [expr {$y + $row * $height}]]]
    }
    foreach span $common {
      lassign $span x0 x1
      set low [expr {$origin_x + (($x0 - $origin_x + $site - 1) / $site) * $site}]
      set high [expr {$origin_x + (($x1 - $island_width - $origin_x) / $site) * $site}]
      if {$low > $high} {
        continue
      }
      set x [expr {$origin_x + round(double($want_x - $origin_x) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set shift [expr {hypot($x - $want_x, $y - $want_y)}]
      if {$best eq "" || $shift < [lindex $best 0]} {
        set best [list $shift $x $y]
      }
    }
  }
  if {$best eq "" || [lindex $best 0] > $shift_limit} {
    error [format "no room for spare island %d within %s um of %.2f %.2f" $number \
      $::env(SPARE_SHIFT_MAX) $target_x $target_y]
  }
  lassign $best shift island_x island_y

  # cells, tie nets and ties
  set high_net [odb::dbNet_create [block] [format "spare_%02d_high" $number]]
  set low_net [odb::dbNet_create [block] [format "spare_%02d_low" $number]]
  set row 0
  foreach cells $island_rows {
    set x $island_x
    set y [expr {$island_y + $row * $height}]
    foreach entry $cells {
      lassign $entry kind index master_name width
      set name [spare_name $number $kind $index]
      set inst [odb::dbInst_create [block] [dict get $masters $master_name] $name]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          switch $kind {
            tiehi { $iterm connect $high_net }
            tielo { $iterm connect $low_net }
          }
        } elseif {[$iterm isInputSignal]} {
          $iterm connect [expr {[spare_is_flop $kind] ? $low_net : $high_net}]
        }
      }
      $inst setDoNotTouch 1
      puts $listing [format "%d,%s,%s,%s,%.3f,%.3f,%s,%.3f,%.3f" $number $zone $name $master_name \
        [to_um $x] [to_um $y] [$inst getOrient] $target_x $target_y]
      set x [expr {$x + $width}]
      incr spares
    }
    incr row
  }
  $high_net setDoNotTouch 1
  $low_net setDoNotTouch 1
  puts [format "island %02d %-12s at %.3f %.3f, %.2f um from its grid point %.2f %.2f" $number $zone \
    [to_um [expr {$island_x + $island_width / 2}]] [to_um [expr {$island_y + $island_height / 2}]] \
    [to_um $shift] $target_x $target_y]

  # the island's sites are taken
  for {set row 0} {$row < $::env(SPARE_ROWS)} {incr row} {
    dict lappend blocked [expr {$island_y + $row * $height}] [list $island_x [expr {$island_x + $island_width}]]
  }
}
close $listing
puts "placed $spares spare and tie cells in [spare_island_count] islands"

global_connect
save_stage 7_spares
