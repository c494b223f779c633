proc spare_kinds {} {
  set kinds {}
  foreach entry [env_list SPARE_KINDS] {
    lassign [split $entry :] name master count
    lappend kinds [list $name $master $count]
  }
  return $kinds
}

# the cells of one island as kind, index and master, tie cells first
proc spare_island_cells {} {
  set cells [list [list tiehi 0 $::env(SPARE_TIE_HIGH)] [list tielo 0 $::env(SPARE_TIE_LOW)]]
  foreach kind [spare_kinds] {
    lassign $kind name master count
    for {set index 0} {$index < $count} {incr index} {
      lappend cells [list $name $index $master]
    }
  }
  return $cells
}

proc spare_name {island kind index} {
  return [format "spare_%02d_%s_%d" $island $kind $index]
}

proc spare_is_flop {kind} {
  return [expr {$kind in [env_list SPARE_FLOP_KINDS]}]
}

proc spare_island_count {} {
  set count 0
  foreach entry [env_list SPARE_ISLANDS] {
    lassign [split $entry :] zone columns rows reach
    incr count [expr {$columns * $rows}]
  }
  return $count
}

# island zones; the north channel splits at the top of the correlator slices
proc spare_zones {} {
  set zones [floorplan_zones]
  lassign [dict get $zones north] x0 y0 x1 y1
  set split [expr {$y0 + $::env(SLICE_HEIGHT_NORTH)}]
  return [dict create \
    south [dict get $zones south] \
    band [dict get $zones band] \
    slices_north [list $x0 $y0 $x1 $split] \
    north [list $x0 $split $x1 $y1]]
}

# islands as index, zone, grid point and reach, numbered zone by zone from the south
proc spare_islands {} {
  set zones [spare_zones]
  set islands {}
  foreach entry [env_list SPARE_ISLANDS] {
    lassign [split $entry :] zone columns rows reach
    lassign [dict get $zones $zone] x0 y0 x1 y1
    for {set row 0} {$row < $rows} {incr row} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {$x0 + ($column + 0.5) * ($x1 - $x0) / $columns}]
        set y [expr {$y0 + ($row + 0.5) * ($y1 - $y0) / $rows}]
        lappend islands [list [llength $islands] $zone $x $y $reach]
      }
    }
  }
  return $islands
}
