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

# bank clock gates off the tree
# each SRAM is clocked through the gate of its own bank. The tree builder would balance
# that gate's lone SRAM apart from the registers, so the gate is taken off before the tree
# and hung on the register tree after it
set bank_gates {}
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
# each gate takes the leaf net of the nearest register of its own bank, which is one of
# the address and data registers that launch into the SRAM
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

  # the gate gets a buffer of its own beside the leaf's driver, so that its wire slows no
  # register on the leaf past the clock-pin slew limit
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  lassign [inst_box $driver] x0 y0 x1 y1
  insert_buffer -load_pins [get_pins [$gate getName]/CLK] \
    -buffer_cell [lindex [env_list CTS_BUFFERS] end] -location [list $x0 $y0] \
    -buffer_name bank_clock_buffer -net_name bank_clock_net
  puts [format "bank %s gate %s joined to %s beside %s, %.1f um away, through a buffer at %.1f %.1f" \
    [$inst getName] [$gate getName] [$leaf getName] [$nearest getName] $best $x0 $y0]

  # the gate is a weak cell, so it moves beside the SRAM's clock pin and drives it through a
  # buffer of its own; the placer had put it by its enable register, up to 80 um from the pin
  lassign [pin_center [$inst findITerm $::env(BANK_CLOCK_PIN)]] macro_x macro_y
  $gate setLocation [to_dbu $macro_x] [to_dbu $macro_y]
  insert_buffer -load_pins [get_pins [$inst getName]/$::env(BANK_CLOCK_PIN)] \
    -buffer_cell [lindex [env_list CTS_BUFFERS] end] -location [list $macro_x $macro_y] \
    -buffer_name bank_pin_buffer -net_name bank_pin_net
}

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
