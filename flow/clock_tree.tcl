source flow/common.tcl
source flow/corners.tcl
load_corners 9_scan_stitch

proc is_register {inst} {
  return [expr {[[$inst getMaster] findMTerm SI] ne "NULL"}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [to_um [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match *INV* $name]}]
}

# port buffers
# every port that switches meets a buffer alone, and its net is kept from the repairs,
# which would otherwise hang rebuilt logic straight on the port again. An input's buffer
# also stands beside its pin: the timing model gives the top an input's wire as one lumped
# load, which read 7 ps slower than the wire itself where the first cell was 60 um away.
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} ||
      [$bterm getName] in [env_list UNBUFFERED_PORTS]} {
    continue
  }
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set box [$bterm getBBox]
  set pin_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set bare 0
  foreach iterm [$net getITerms] {
    if {($input || [$iterm isOutputSignal]) && ![is_buffer [$iterm getInst]]} {
      set bare 1
    }
    lassign [pin_center $iterm] x y
    if {$input && abs($x - $pin_x) + abs($y - $pin_y) > $::env(PORT_BUFFER_REACH)} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -net [$net getName] -buffer_cell $::env(PORT_BUFFER) \
      -location [list $pin_x $pin_y] -buffer_name port_buffer -net_name port_net
    puts "port [$bterm getName] buffered"
  }
  [$bterm getNet] setDoNotTouch 1
}

# input buffers beside their pins
# the legalizer pushed the south buffers up to 14 um off their pins, behind the rows of the
# south end's registers, so each input buffer takes the nearest sites outside the fixed
# cells and the slices itself, and is held there (FIRM) while the cells around it are legalized
lassign [site_size] site_width row_height
set taken {}
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} {
    lappend taken [inst_box $inst]
  }
}
foreach region [[block] getRegions] {
  if {[string match slice_* [$region getName]]} {
    foreach box [$region getBoundaries] {
      lappend taken [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
    }
  }
}
set reach $::env(PORT_BUFFER_REACH)
foreach bterm [[block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$bterm getName] in [env_list UNBUFFERED_PORTS] ||
      [$bterm getSigType] in {POWER GROUND} || [llength [$net getITerms]] != 1} {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  set box [$bterm getBBox]
  set pin_x [to_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [to_um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set width [to_um [[$buffer getMaster] getWidth]]
  set near {}
  foreach other $taken {
    lassign $other x0 y0 x1 y1
    if {$x1 > $pin_x - $reach - $width && $x0 < $pin_x + $reach + $width &&
        $y1 > $pin_y - $reach - $row_height && $y0 < $pin_y + $reach + $row_height} {
      lappend near $other
    }
  }
  set best ""
  set best_distance $reach
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    set row_x0 [to_um [$row_box xMin]]
    set row_y0 [to_um [$row_box yMin]]
    set row_x1 [to_um [$row_box xMax]]
    set dy [expr {abs($row_y0 + $row_height / 2 - $pin_y)}]
    if {$dy > $reach || $row_x1 - $row_x0 < $width} {
      continue
    }
    set start [expr {min(max($pin_x - $width / 2, $row_x0), $row_x1 - $width)}]
    set start [expr {$row_x0 + round(($start - $row_x0) / $site_width) * $site_width}]
    for {set step 0} {$step * $site_width <= $reach} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        set distance [expr {abs($x + $width / 2 - $pin_x) + $dy}]
        if {$x < $row_x0 - 1e-6 || $x + $width > $row_x1 + 1e-6 || $distance >= $best_distance} {
          continue
        }
        set free 1
        foreach other $near {
          lassign $other x0 y0 x1 y1
          if {$x < $x1 - 1e-6 && $x + $width > $x0 + 1e-6 && $row_y0 < $y1 - 1e-6 &&
              $row_y0 + $row_height > $y0 + 1e-6} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $x $row_y0 [$row getOrient]]
          set best_distance $distance
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site within $reach um of port [$bterm getName]"
  }
  lassign $best x y orient
  $buffer setOrient $orient
  $buffer setLocation [to_dbu $x] [to_dbu $y]
  $buffer setPlacementStatus FIRM
  lappend taken [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
}

# bank clock gates off the tree
# each SRAM is clocked through the gate of its own bank. The tree builder would balance
# that gate's lone SRAM apart from the registers, so the gate is taken off before the tree
# and hung on the register tree after it
set bank_gates {}
set bank_taps {}
foreach inst [bank_macros] {
  set net [[$inst findITerm $::env(BANK_CLOCK_PIN)] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq "" || [llength [$net getITerms]] != 2} {
    error "[$inst getName] is not clocked by a gate of its own on [$net getName]"
  }
  set pin [$gate findITerm CLK]
  puts "bank [$inst getName] gate [$gate getName] taken off clock net [[$pin getNet] getName]"
  lappend bank_gates [list $inst $pin]
  $pin disconnect
}

# clock trees
estimate_parasitics -placement
clock_tree_synthesis \
  -buf_list [env_list CTS_BUFFERS] \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -max_skew $::env(CTS_MAX_SKEW) \
  -max_slew $::env(CTS_MAX_SLEW) \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER)

# bank clock gates onto the register tree
# each gate starts on the leaf net of the nearest register of its own bank, which is one of
# the address and data registers that launch into the SRAM. The gate, its two buffers and
# the long wire to the macro put the SRAM clock pin some 100 ps after the registers at the
# slow corner, which costs hold buffers on every bank input, so the gate's buffer climbs the
# tree one level at a time until the pin is within BANK_CLOCK_LATE_TARGET of the mean
proc register_mean_late {} {
  set times {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [[block] findInst [get_full_name [get_property $pin instance]]]
    if {![[$inst getMaster] isBlock]} {
      lappend times [get_property $pin arrival_max_rise]
    }
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

foreach pair $bank_gates {
  lassign $pair inst pin
  set gate [$pin getInst]
  set prefix [string range [$inst getName] 0 [string last . [$inst getName]]]
  lassign [pin_center $pin] pin_x pin_y
  set nearest ""
  set best 1e9
  foreach register [[block] getInsts] {
    if {![string match "${prefix}*" [$register getName]] || ![is_register $register]} {
      continue
    }
    lassign [pin_center [$register findITerm CLK]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $register
    }
  }
  if {$nearest eq ""} {
    error "no register of ${prefix} found for [$gate getName]"
  }
  set leaf [[$nearest findITerm CLK] getNet]
  $pin connect $leaf

  # the gate gets a buffer of its own beside the tap's driver, so that its wire slows no
  # register on the tap net past the clock-pin slew limit
  lassign [inst_box [net_driver $leaf]] x0 y0 x1 y1
  insert_buffer -load_pins [get_pins [$gate getName]/CLK] \
    -buffer_cell [lindex [env_list CTS_BUFFERS] end] -location [list $x0 $y0] \
    -buffer_name bank_clock_buffer -net_name bank_clock_net
  set buffer [net_driver [$pin getNet]]
  puts [format "bank %s gate %s joined to %s beside %s, %.1f um away, through %s at %.1f %.1f" \
    [$inst getName] [$gate getName] [$leaf getName] [$nearest getName] $best [$buffer getName] $x0 $y0]

  # the gate is a weak cell, so it moves beside the SRAM's clock pin and drives it through a
  # buffer of its own; the placer had put it by its enable register, up to 80 um from the pin
  lassign [pin_center [$inst findITerm $::env(BANK_CLOCK_PIN)]] macro_x macro_y
  $gate setLocation [to_dbu $macro_x] [to_dbu $macro_y]
  insert_buffer -load_pins [get_pins [$inst getName]/$::env(BANK_CLOCK_PIN)] \
    -buffer_cell [lindex [env_list CTS_BUFFERS] end] -location [list $macro_x $macro_y] \
    -buffer_name bank_pin_buffer -net_name bank_pin_net
  lappend bank_taps [list $inst $buffer $leaf]
}

set_propagated_clock [all_clocks]
foreach tap $bank_taps {
  lassign $tap inst buffer net
  set clock_pin [get_pins [$inst getName]/$::env(BANK_CLOCK_PIN)]
  while 1 {
    estimate_parasitics -placement
    set late [expr {[get_property $clock_pin arrival_max_rise] - [register_mean_late]}]
    puts [format "bank %s clock pin %+.1f ps from the register mean at the slow corner, tapped on %s" \
      [$inst getName] $late [$net getName]]
    set driver [net_driver $net]
    if {$late <= $::env(BANK_CLOCK_LATE_TARGET) || $driver eq "" ||
        ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set parent [[$driver findITerm A] getNet]
    if {$parent eq "NULL" || [llength [$parent getBTerms]] > 0} {
      break
    }
    set net $parent
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    lassign [inst_box $driver] x0 y0 x1 y1
    $buffer setLocation [to_dbu $x0] [to_dbu $y0]
  }
}

# tree cells in the unit regions
# the legalizer keeps every cell that is not a member out of a unit region, and pushed the
# tree cells that the builder had placed in one out to its edge, up to 10 um from where the
# tree was balanced, which made the extractor's branch 18 ps late. Each tree cell that
# overlaps a unit region joins its group instead.
set unit_regions {}
foreach region [[block] getRegions] {
  if {[string match unit_* [$region getName]]} {
    lappend unit_regions [lindex [$region getGroups] 0] [lindex [$region getBoundaries] 0]
  }
}
set joined 0
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach cell [get_fanout -from $source -only_cells -trace_arcs all] {
      if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] &&
          ![get_property $cell is_clock_gate]} {
        continue
      }
      set inst [[block] findInst [get_full_name $cell]]
      if {[$inst getGroup] ne "NULL"} {
        continue
      }
      set cell_box [$inst getBBox]
      foreach {group box} $unit_regions {
        if {[$cell_box xMax] > [$box xMin] && [$cell_box xMin] < [$box xMax] &&
            [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
          $group addInst $inst
          incr joined
          break
        }
      }
    }
  }
}
puts "$joined tree cells kept in the unit regions"

# legalize the tree
detailed_placement
estimate_parasitics -placement
report_clock_skew > $::env(REPORTS_DIR)/10_cts_tree_skew.rpt
report_clock_skew

# constraints against the built tree
# the SDC is read again so that every port budget counts from the mean register arrival
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
add_shift_mode
set_propagated_clock [all_clocks]
bank_hold_margin
estimate_parasitics -placement
foreach clock {core_clk fabric_clk} {
  foreach corner {slow fast} {
    puts [format "mean arrival %s %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
report_corners 10_cts_before_repair

# timing repair
set members [release_groups]
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
restore_groups $members
detailed_placement
check_placement

estimate_parasitics -placement
report_corners 10_cts
save_stage 10_cts
