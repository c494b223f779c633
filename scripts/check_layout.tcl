read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

# a routed database must have its wires, so the stage is named, never guessed
set stage placed
if {[info exists ::env(CHECK_STAGE)]} {
  set stage $::env(CHECK_STAGE)
}
if {$stage ni {placed routed}} {
  puts "FAIL stage: '$stage' is neither placed nor routed"
  puts "layout check: 1 failed"
  exit 1
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc setting {name} {
  return [string map {"|" " "} $::env($name)]
}

proc verdict {ok name detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc rect_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc box_of {object} {
  return [rect_um [$object getBBox]]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  set w [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set h [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$w > 1e-6 && $h > 1e-6 ? $w * $h : 0.0}]
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

# the first few names of a list, for a verdict's detail
proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lmap name [lrange $names 0 3] { string map {\\ ""} $name }] ", "])"
}

proc plain_name {inst} {
  return [string map {\\ ""} [$inst getName]]
}

proc level_of {name} {
  global tech
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "no layer $name in the technology"
  }
  return [$layer getRoutingLevel]
}

# instances by kind
# fill and decap cells (CORE_SPACER) hold no logic, so no figure below counts them
set cells {}
set macros {}
set standard 0
set standard_slvt 0
set fill 0
set fill_slvt 0
set decaps 0
set taps 0
set others 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set slvt [string match *_SL [$master getName]]
  switch -glob -- $type {
    BLOCK* {
      lappend macros $inst
      continue
    }
    CORE_SPACER {
      incr fill
      incr fill_slvt $slvt
      incr decaps [string match DECAP* [$master getName]]
      continue
    }
    CORE_WELLTAP {
      incr taps
    }
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      incr standard
      incr standard_slvt $slvt
    }
    default {
      incr others
    }
  }
  if {[$inst isPlaced]} {
    lappend cells $inst
  }
}

set die [rect_um [$block getDieArea]]
set core [rect_um [$block getCoreArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
lassign $core core_x0 core_y0 core_x1 core_y1
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)

# outline and utilization
set aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
lassign [setting DIE_ASPECT_LIMITS] aspect_min aspect_max
verdict [expr {$aspect >= $aspect_min && $aspect <= $aspect_max}] die_aspect \
  [format "%.3f x %.3f um, height/width %.4f, limits %s to %s" \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $aspect $aspect_min $aspect_max]

set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set synth_cells [odb::dbDoubleProperty_find $block synth_cell_area]
set synth_macros [odb::dbDoubleProperty_find $block synth_macro_area]
if {$synth_cells eq "NULL" || $synth_macros eq "NULL"} {
  verdict 0 utilization "the database does not record the synthesized area"
} else {
  set start [expr {100.0 * ([$synth_cells getValue] + [$synth_macros getValue]) / $core_area}]
  verdict [expr {abs($start - $::env(CORE_UTILIZATION)) <= $::env(UTIL_TOLERANCE)}] utilization \
    [format "%.2f%% at the start (%.1f um2 of cells, %.1f um2 of macros, core %.1f um2), planned %s%%" \
      $start [$synth_cells getValue] [$synth_macros getValue] $core_area $::env(CORE_UTILIZATION)]
}
set placed_area 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "INFO utilization now %.2f%% (cells, taps and macros over the core, %d fill cells left out)" \
  [expr {100.0 * $placed_area / $core_area}] $fill]

# threshold voltage
# counted are logic, flip-flops, latches, clock and tie cells, and left out fill, decaps, taps and macros
set share [expr {$standard > 0 ? 100.0 * $standard_slvt / $standard : 100.0}]
verdict [expr {$standard > 0 && $share <= $::env(SLVT_MAX_PCT)}] slvt_share \
  [format "%d of %d standard cells SLVT, %.2f%%, limit %s%% (left out: %d fill cells, %d of them SLVT,\
 %d decaps, %d taps, %d macros, %d others)" \
    $standard_slvt $standard $share $::env(SLVT_MAX_PCT) $fill $fill_slvt $decaps $taps [llength $macros] $others]

# macros: corner, orientation, and pins towards the channel with read data towards the band
set banks {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $::env(MACRO_MASTER)} {
    lappend banks $inst
  }
}
verdict [expr {[llength $banks] == [llength [setting BANK_SLOTS]]}] macro_count \
  "[llength $banks] $::env(MACRO_MASTER), [llength [setting BANK_SLOTS]] planned"

set south_top $core_y0
set north_bottom $core_y1
set west_edge $core_x0
set east_edge $core_x1
foreach slot [setting BANK_SLOTS] {
  lassign [split $slot :] bank corner orient
  set match {}
  foreach inst $banks {
    if {[regexp "(^|\[./\])${bank}(\[./\]|\$)" [$inst getName]]} {
      lappend match $inst
    }
  }
  if {[llength $match] != 1} {
    verdict 0 "macro $bank" "[llength $match] instances match"
    continue
  }
  set inst [lindex $match 0]
  lassign [box_of $inst] x0 y0 x1 y1
  set west [expr {$x0 < ($core_x0 + $core_x1) / 2}]
  set south [expr {$y0 < ($core_y0 + $core_y1) / 2}]
  if {$south} {
    set south_top [expr {max($south_top, $y1)}]
  } else {
    set north_bottom [expr {min($north_bottom, $y0)}]
  }
  if {$west} {
    set west_edge [expr {max($west_edge, $x1)}]
  } else {
    set east_edge [expr {min($east_edge, $x0)}]
  }
  set at_corner [expr {
    ($west ? abs($x0 - $core_x0) : abs($x1 - $core_x1)) < 0.3 &&
    ($south ? abs($y0 - $core_y0) : abs($y1 - $core_y1)) < 0.3}]
  set expected_corner [expr {$south ? "south" : "north"}]_[expr {$west ? "west" : "east"}]
  verdict [expr {$at_corner && $expected_corner eq $corner}] "macro $bank place" \
    [format "%s at %.3f %.3f to %.3f %.3f, planned %s" [$inst getName] $x0 $y0 $x1 $y1 $corner]
  verdict [expr {[$inst getOrient] eq $orient}] "macro $bank orientation" "[$inst getOrient], planned $orient"

  set pin_x 0.0
  set pins 0
  set read_y 0.0
  set reads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [box_of $iterm] px0 py0 px1 py1
    set pin_x [expr {$pin_x + ($px0 + $px1) / 2}]
    incr pins
    if {[string match "$::env(READ_DATA_PINS)*" [[$iterm getMTerm] getName]]} {
      set read_y [expr {$read_y + ($py0 + $py1) / 2}]
      incr reads
    }
  }
  set towards_channel [expr {($pin_x / $pins > ($x0 + $x1) / 2) == $west}]
  set towards_band [expr {($read_y / $reads > ($y0 + $y1) / 2) == $south}]
  verdict [expr {$towards_channel && $towards_band}] "macro $bank pins" \
    "pins [expr {$towards_channel ? "face" : "turn away from"}] the channel, read data\
 [expr {$towards_band ? "faces" : "turns away from"}] the band"
}

set band [list $core_x0 [expr {$south_top + $halo_y}] $core_x1 [expr {$north_bottom - $halo_y}]]
set channel_x0 [expr {$west_edge + $halo_x}]
set channel_x1 [expr {$east_edge - $halo_x}]
set zones [dict create \
  band $band \
  north [list $channel_x0 [lindex $band 3] $channel_x1 $core_y1] \
  south [list $channel_x0 $core_y0 $channel_x1 [lindex $band 1]] \
  south_end [list $channel_x0 $core_y0 $channel_x1 [expr {$core_y0 + $::env(SOUTH_END_HEIGHT)}]]]

# keep-outs around the banks
set intruders {}
foreach inst $cells {
  set cell [box_of $inst]
  foreach macro $banks {
    lassign [box_of $macro] x0 y0 x1 y1
    set keepout [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
    if {[overlap $cell $keepout] > 0} {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict [expr {[llength $intruders] == 0}] keepout \
  "[llength $intruders] cells within $halo_x x $halo_y um of a bank[some $intruders]"

# density of the central band, cells and taps without fill
set band_area [expr {([lindex $band 2] - [lindex $band 0]) * ([lindex $band 3] - [lindex $band 1])}]
set used 0.0
foreach inst $cells {
  set used [expr {$used + [overlap [box_of $inst] $band]}]
}
set density [expr {100.0 * $used / $band_area}]
verdict [expr {$density <= $::env(BAND_MAX_DENSITY) * 100}] band_density \
  [format "%.1f%% of %.1f um2 from %.2f to %.2f um without fill, limit %.0f%%" $density $band_area \
    [lindex $band 1] [lindex $band 3] [expr {$::env(BAND_MAX_DENSITY) * 100}]]

# a unit's registers, whose names keep the hierarchy, must be centered in its zone
foreach {variable zone} {UNITS_BAND band UNITS_NORTH north UNITS_SOUTH south UNITS_SOUTH_END south_end} {
  lassign [dict get $zones $zone] zx0 zy0 zx1 zy1
  foreach unit [setting $variable] {
    set inside 0
    set total 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cells {
      if {![string match "${unit}.*" [plain_name $inst]] || ![is_scan_flop $inst]} {
        continue
      }
      lassign [box_of $inst] x0 y0 x1 y1
      set cx [expr {($x0 + $x1) / 2}]
      set cy [expr {($y0 + $y1) / 2}]
      set sum_x [expr {$sum_x + $cx}]
      set sum_y [expr {$sum_y + $cy}]
      incr total
      if {$cx >= $zx0 && $cx <= $zx1 && $cy >= $zy0 && $cy <= $zy1} {
        incr inside
      }
    }
    if {$total == 0} {
      verdict 0 "unit $unit" "no registers"
      continue
    }
    set mean_x [expr {$sum_x / $total}]
    set mean_y [expr {$sum_y / $total}]
    verdict [expr {$mean_x >= $zx0 && $mean_x <= $zx1 && $mean_y >= $zy0 && $mean_y <= $zy1}] "unit $unit" \
      [format "registers centered at %.1f %.1f um, %d of %d (%.1f%%) inside the %s zone" \
        $mean_x $mean_y $inside $total [expr {100.0 * $inside / $total}] $zone]
  }
}

# slices
# a slice register is found by its group, by its slice property or by its name, so that one
# that lost its group or property in repair is still checked
set slice_boxes [dict create]
foreach region [$block getRegions] {
  if {![string match slice_* [$region getName]]} {
    continue
  }
  set boxes {}
  foreach box [$region getBoundaries] {
    lappend boxes [rect_um $box]
  }
  dict set slice_boxes [$region getName] $boxes
}
set slice_of [dict create]
foreach group [$block getGroups] {
  if {[string match slice_* [$group getName]]} {
    foreach inst [$group getInsts] {
      dict set slice_of [$inst getName] [list $inst [$group getName]]
    }
  }
}
set families [concat [setting SLICE_FAMILIES_BAND] [setting SLICE_FAMILIES_NORTH]]
set unsliced {}
foreach inst $cells {
  set property [odb::dbStringProperty_find $inst slice]
  if {$property ne "NULL"} {
    dict set slice_of [$inst getName] [list $inst [$property getValue]]
    continue
  }
  if {![is_scan_flop $inst] || [dict exists $slice_of [$inst getName]]} {
    continue
  }
  foreach family $families {
    if {[string match "${family}*" [plain_name $inst]]} {
      lappend unsliced [$inst getName]
      break
    }
  }
}
set outside {}
dict for {name entry} $slice_of {
  lassign $entry inst slice
  set inside 0
  if {[dict exists $slice_boxes $slice]} {
    lassign [box_of $inst] x0 y0 x1 y1
    foreach box [dict get $slice_boxes $slice] {
      lassign $box bx0 by0 bx1 by1
      if {$x0 >= $bx0 - 1e-6 && $x1 <= $bx1 + 1e-6 && $y0 >= $by0 - 1e-6 && $y1 <= $by1 + 1e-6} {
        set inside 1
        break
      }
    }
  }
  if {!$inside} {
    lappend outside $name
  }
}
set slices [dict size $slice_boxes]
verdict [expr {$slices > 0 && [llength $outside] == 0 && [llength $unsliced] == 0}] slices \
  "$slices slices with [dict size $slice_of] registers, [llength $outside] outside their slice[some $outside],\
 [llength $unsliced] of the slice families in no slice[some $unsliced]"

# pins: edge, band or channel, layer and order
set edge_of [dict create]
foreach {variable side} {PINS_EAST east PINS_WEST west PINS_SOUTH south} {
  set previous ""
  set misplaced {}
  set disorder {}
  set count 0
  switch $side {
    south { set layers [setting IO_PIN_LAYERS_SOUTH] }
    default { set layers [setting IO_PIN_LAYERS_EAST_WEST] }
  }
  foreach base [setting $variable] {
    set bits {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {$name eq $base} {
        lappend bits [list 0 $bterm]
      } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> stem bit] && $stem eq $base} {
        lappend bits [list $bit $bterm]
      }
    }
    if {[llength $bits] == 0} {
      lappend misplaced "$base (no such port)"
    }
    foreach entry [lsort -integer -decreasing -index 0 $bits] {
      set bterm [lindex $entry 1]
      dict set edge_of [$bterm getName] $side
      incr count
      set bpins [$bterm getBPins]
      if {[llength $bpins] != 1} {
        lappend misplaced "[$bterm getName] ([llength $bpins] pins)"
        continue
      }
      set box [lindex [[lindex $bpins 0] getBoxes] 0]
      set layer [[$box getTechLayer] getName]
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
      switch $side {
        east {
          set ok [expr {[um [$box xMax]] >= $die_x1 - 1e-6 && $y > [lindex $band 1] && $y < [lindex $band 3]}]
          set along [expr {-$y}]
        }
        west {
          set ok [expr {[um [$box xMin]] <= $die_x0 + 1e-6 && $y > [lindex $band 1] && $y < [lindex $band 3]}]
          set along [expr {-$y}]
        }
        south {
          set ok [expr {[um [$box yMin]] <= $die_y0 + 1e-6 && $x > $channel_x0 && $x < $channel_x1}]
          set along $x
        }
      }
      if {!$ok || $layer ni $layers} {
        lappend misplaced "[$bterm getName] ($layer at [format %.3f $x] [format %.3f $y])"
      }
      if {$previous ne "" && $along <= $previous} {
        lappend disorder [$bterm getName]
      }
      set previous $along
    }
  }
  verdict [expr {[llength $misplaced] == 0}] "pins $side side" \
    "$count pins, [llength $misplaced] off the edge, zone or layers[some $misplaced]"
  verdict [expr {[llength $disorder] == 0}] "pins $side order" \
    "[llength $disorder] out of order[some $disorder]"
}
set unlisted {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $edge_of [$bterm getName]]} {
    lappend unlisted [$bterm getName]
  }
}
verdict [expr {[llength $unlisted] == 0}] "pins listed" "[llength $unlisted] ports on no edge list[some $unlisted]"

# port buffers
# each input that switches meets one buffer or inverter, which stands within
# PORT_BUFFER_REACH of its pin (Manhattan, pin centre to the buffer's input pin); the clock
# and test ports are left out, since they feed a tree or are constant in every mode. Outputs
# are only measured, from the pin to its driver. The buffers come with the clock tree, so a
# placed database has none to measure.
if {$stage eq "routed"} {
  set reach {}
  set far {}
  set bare {}
  set unread {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {[$bterm getSigType] in {POWER GROUND} || $name in [setting UNBUFFERED_PORTS] || $net eq "NULL" ||
        ![dict exists $edge_of $name]} {
      continue
    }
    set direction [string tolower [$bterm getIoType]]
    set iterms {}
    foreach iterm [$net getITerms] {
      if {$direction eq "input" || [$iterm isOutputSignal]} {
        lappend iterms $iterm
      }
    }
    if {$direction eq "input" && [llength $iterms] == 0} {
      lappend unread $name
      continue
    }
    if {[llength $iterms] != 1} {
      lappend bare "$name ([llength $iterms] cells)"
      continue
    }
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {$direction eq "input" && ![string match BUF* [$master getName]] && ![string match INV* [$master getName]]} {
      lappend bare "$name ([$master getName])"
      continue
    }
    lassign [box_of $bterm] px0 py0 px1 py1
    lassign [box_of [lindex $iterms 0]] cx0 cy0 cx1 cy1
    set distance [expr {abs(($cx0 + $cx1 - $px0 - $px1) / 2) + abs(($cy0 + $cy1 - $py0 - $py1) / 2)}]
    dict lappend reach "[dict get $edge_of $name] ${direction}s" $distance
    if {$direction eq "input" && $distance > $::env(PORT_BUFFER_REACH)} {
      lappend far "$name [format %.1f $distance] um"
    }
  }
  set spread {}
  foreach key [lsort [dict keys $reach]] {
    set distances [dict get $reach $key]
    set line [format "%s %d, %.1f to %.1f um" $key [llength $distances] \
      [tcl::mathfunc::min {*}$distances] [tcl::mathfunc::max {*}$distances]]
    if {[string match *outputs $key]} {
      puts "INFO port_buffers: $line from pin to driver"
    } else {
      lappend spread $line
    }
  }
  if {[llength $unread] > 0} {
    puts "INFO port_buffers: [llength $unread] inputs read by no cell[some $unread]"
  }
  verdict [expr {[llength $bare] == 0 && [llength $far] == 0 && [llength $spread] > 0}] port_buffers \
    "[join $spread {, }], limit $::env(PORT_BUFFER_REACH) um, [llength $far] farther[some $far],\
   [llength $bare] without a lone buffer[some $bare]"
}

# signal layers: the settings, the database's own limit, pins, and every wire and via
set limit [level_of $::env(SIGNAL_TOP_LAYER)]
set ok [expr {[level_of $::env(MAX_ROUTING_LAYER)] <= $limit && [level_of $::env(MIN_ROUTING_LAYER)] >= 1}]
set db_top [$block getMaxRoutingLayer]
if {$db_top > $limit} {
  set ok 0
}
set routed 0
set unrouted 0
set high_nets {}
set used_levels {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1}]
    continue
  }
  incr routed
  set top 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set level [[$via getTopLayer] getRoutingLevel]
    } else {
      set level [[$shape getTechLayer] getRoutingLevel]
    }
    set top [expr {max($top, $level)}]
  }
  if {$top ni $used_levels} {
    lappend used_levels $top
  }
  if {$top > $limit} {
    lappend high_nets [$net getName]
  }
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $limit} {
        lappend high_pins [$bterm getName]
      }
    }
  }
}
if {$stage eq "routed" && $routed == 0} {
  set ok 0
}
set top_used [expr {[llength $used_levels] ? [tcl::mathfunc::max {*}$used_levels] : 0}]
verdict [expr {$ok && [llength $high_nets] == 0 && [llength $high_pins] == 0}] routing_layers \
  "$routed signal nets routed ($unrouted with two or more pins not yet), highest level used $top_used,\
 [llength $high_nets] nets and [llength $high_pins] pins above\
 $::env(SIGNAL_TOP_LAYER)[some [concat $high_nets $high_pins]], settings $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER),\
 database limit level $db_top"

# supply layers
# rails (FOLLOWPIN) run on the rail layers and straps on the strap layers. Any other supply
# shape must be a landing pad of a via stack, no longer than the widest strap.
set rail_layers [setting SUPPLY_RAIL_LAYERS]
set strap_layers [setting SUPPLY_STRAP_LAYERS]
set pad_limit [expr {max($::env(PDN_M8_WIDTH), $::env(PDN_M9_WIDTH))}]
set straps [dict create]
set rails 0
set pads 0
set longest_pad 0.0
set stray {}
set supply_nets 0
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  incr supply_nets
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set type [$box getWireShapeType]
      set length [um [expr {max([$box getDX], [$box getDY])}]]
      if {$type eq "FOLLOWPIN" && $layer in $rail_layers} {
        incr rails
      } elseif {$type eq "DRCFILL" && $length <= $pad_limit + 1e-6} {
        incr pads
        set longest_pad [expr {max($longest_pad, $length)}]
      } elseif {$layer in $strap_layers} {
        dict incr straps $layer
      } else {
        lappend stray "[$net getName] $type on $layer, [format %.3f $length] um"
      }
    }
  }
  if {[$net getWire] ne "NULL"} {
    lappend stray "[$net getName] has signal routing"
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $strap_layers} {
          lappend stray "[$bterm getName] pin on $layer"
        }
        incr supply_pins
      }
    }
  }
}
set strap_count {}
dict for {layer count} $straps {
  lappend strap_count "$count on $layer"
}
verdict [expr {$supply_nets > 0 && [dict size $straps] > 0 && $supply_pins > 0 && [llength $stray] == 0}] supply_layers \
  [format "%d supply nets with %d pins, straps %s, %d rails on %s, %d stack pads up to %.3f um,\
 %d shapes elsewhere%s" \
    $supply_nets $supply_pins [join $strap_count ", "] $rails [join $rail_layers /] $pads $longest_pad \
    [llength $stray] [some $stray]]

# scan swap
set plain {}
foreach inst $cells {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] scan_swap "[llength $plain] flip-flops without scan[some $plain]"

# scan chains
# every scan input pin and scan output port is traced back to the flop or port that feeds it,
# through any run of one-input cells (buffers, inverters, delay cells and the lockup latch).
# At a scan output the trace also passes a gate whose other input comes from the test mode port.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc data_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm isInputSignal]
        && [[$iterm getMTerm] getName] ne "CLK"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc trace_back {net gate_allowed} {
  global step_limit
  set cells 0
  for {set step 0} {$step < $step_limit} {incr step} {
    if {$net eq "NULL"} {
      return [list none "an unconnected pin" $cells]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $cells]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return [list none "undriven net [$net getName]" $cells]
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
      return [list flop [$inst getName] $cells]
    }
    set inputs [data_inputs $inst]
    if {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
      incr cells
      continue
    }
    set master [[$inst getMaster] getName]
    if {$gate_allowed && [llength $inputs] == 2 && [string match $::env(SCAN_OUT_GATE_MASTERS) $master]} {
      set follow {}
      set tested 0
      foreach input $inputs {
        set source [trace_back [$input getNet] 0]
        if {[lindex $source 0] eq "port" && [lindex $source 1] eq $::env(TEST_MODE_PORT)} {
          incr tested
        } else {
          lappend follow $input
        }
      }
      if {$tested == 1 && [llength $follow] == 1} {
        set net [[lindex $follow 0] getNet]
        incr cells
        continue
      }
      return [list none "$master [$inst getName] not gated by $::env(TEST_MODE_PORT)" $cells]
    }
    return [list none "$master [$inst getName] with [llength $inputs] inputs" $cells]
  }
  return [list none "a loop" $cells]
}

# spare flip-flops stay off the chains, and their own check holds them there, until a
# metal-only change takes them into use and lists them (SPARE_USED_LIST); no list means none
set used_spares [dict create]
if {[info exists ::env(SPARE_USED_LIST)] && [string trim $::env(SPARE_USED_LIST)] ne ""} {
  set used_list [string trim $::env(SPARE_USED_LIST)]
  if {![file isfile $used_list] || ![file readable $used_list]} {
    verdict 0 scan_chains "can't read the list of spares in use $used_list"
  } else {
    set handle [open $used_list]
    foreach name [split [read $handle] \n] {
      if {[string trim $name] ne ""} {
        dict set used_spares [string trim $name] 1
      }
    }
    close $handle
  }
}
set scan_flops {}
set stitched 0
set chained_spares 0
foreach inst $cells {
  set spare [string match $::env(SPARE_PATTERN) [$inst getName]]
  if {[is_scan_flop $inst] && (!$spare || [dict exists $used_spares [$inst getName]])} {
    incr chained_spares $spare
    lappend scan_flops $inst
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
      incr stitched
    }
  }
}
set step_limit [expr {[llength $cells] + 1}]
if {$stitched == 0 && $stage eq "placed"} {
  puts "INFO scan chains: [llength $scan_flops] scan flip-flops, not stitched yet"
} else {
  # links from each flop or scan input port to what it feeds
  set next [dict create]
  set broken {}
  set inserted 0
  set deepest 0
  set sinks {}
  foreach inst $scan_flops {
    lappend sinks [list [$inst getName] [[$inst findITerm SI] getNet] 0]
  }
  foreach bterm [$block getBTerms] {
    if {[string match "$::env(SCAN_OUT_PORTS)*" [$bterm getName]]} {
      lappend sinks [list [$bterm getName] [$bterm getNet] 1]
    }
  }
  foreach sink $sinks {
    lassign $sink name net gate_allowed
    lassign [trace_back $net $gate_allowed] kind source cells_between
    incr inserted $cells_between
    set deepest [expr {max($deepest, $cells_between)}]
    if {$kind eq "none" || ($kind eq "port" && ![string match "$::env(SCAN_IN_PORTS)*" $source])} {
      lappend broken "$name from $source"
      continue
    }
    dict lappend next $source $name
  }

  # walk each chain from its scan input port
  set lengths {}
  set faults {}
  set on_chain 0
  set seen [dict create]
  foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {![string match "$::env(SCAN_IN_PORTS)*" $port]} {
      continue
    }
    set out_port [string map [list $::env(SCAN_IN_PORTS) $::env(SCAN_OUT_PORTS)] $port]
    set length 0
    set at $port
    while 1 {
      if {![dict exists $next $at]} {
        lappend faults "$port ends at [string map {\\ ""} $at]"
        break
      }
      set targets [dict get $next $at]
      if {[llength $targets] != 1} {
        lappend faults "[string map {\\ ""} $at] feeds [llength $targets] scan inputs"
        break
      }
      set at [lindex $targets 0]
      if {[string match "$::env(SCAN_OUT_PORTS)*" $at]} {
        if {$at ne $out_port} {
          lappend faults "$port ends on $at"
        }
        break
      }
      if {[dict exists $seen $at]} {
        lappend faults "$port meets [string map {\\ ""} $at] again"
        break
      }
      dict set seen $at 1
      incr length
    }
    lappend lengths $length
    incr on_chain $length
  }
  set chains [llength $lengths]
  set spread 100.0
  if {$chains > 0 && [tcl::mathfunc::max {*}$lengths] > 0} {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set spread [expr {100.0 * ($longest - $shortest) / $longest}]
  }
  verdict [expr {$chains == $::env(SCAN_CHAINS) && $on_chain == [llength $scan_flops] &&
    [llength $faults] == 0 && [llength $broken] == 0 && $spread <= $::env(SCAN_BALANCE_PCT)}] scan_chains \
    [format "%d chains of %s flip-flops, spread %.2f%% (limit %s%%), %d of %d flip-flops on a chain\
 with %d spares in use counted, %d cells between them and up to %d in one link, %d faults%s, %d untraced%s" \
      $chains [join $lengths /] $spread $::env(SCAN_BALANCE_PCT) $on_chain [llength $scan_flops] \
      $chained_spares $inserted $deepest [llength $faults] [some $faults] [llength $broken] [some $broken]]
}

if {$failures > 0} {
  puts "layout check ($stage): $failures failed"
  exit 1
}
puts "layout check ($stage): all passed"
exit 0
