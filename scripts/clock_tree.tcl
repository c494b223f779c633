source flow/common.tcl

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc stats {times} {
  if {[llength $times] == 0} {
    return [dict create count 0]
  }
  set sorted [lsort -real $times]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  return [dict create count [llength $times] min $low max $high skew [expr {$high - $low}] \
    mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]]
}

# the insertion delay of a clock pin, midway between its early and late arrival, as the
# port budgets count it
proc insertion_delay {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] ||
      abs($early) > 1e6 || abs($late) > 1e6} {
    fail "[get_full_name $pin] has no clock arrival"
  }
  return [expr {($early + $late) / 2.0}]
}

# ports themselves are left out, and so are scan data pins, which scan_en deselects in this mode
proc instance_names {pins} {
  set names {}
  foreach pin $pins {
    if {[string first / [get_full_name $pin]] >= 0 && [get_property $pin name] ne "SI"} {
      lappend names [get_full_name [get_property $pin instance]]
    }
  }
  return [lsort -unique $names]
}

# session
set corner $::env(CLOCK_CORNER)
set library_lists {ss LIB_FILES ff FAST_LIB_FILES}
if {![dict exists $library_lists $corner]} {
  fail "corner '$corner' is neither ss nor ff"
}
set database $::env(CLOCK_TREE_DB)
set out_dir $::env(CLOCK_TREE_DIR)
foreach file [list $database {*}[env_list [dict get $library_lists $corner]] $::env(SDC_FILE) \
    $::env(RCX_RULES)] {
  if {![file readable $file]} {
    fail "can't read $file"
  }
}
file mkdir $out_dir

if {[catch {read_db $database} message]} {
  fail "can't read $database ($message)"
}
foreach lib [env_list [dict get $library_lists $corner]] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

# clocks, sinks and ports
set clock_names {core_clk fabric_clk}
set clock_ports {}
foreach name $clock_names {
  set clock [get_clocks -quiet $name]
  if {[llength $clock] == 0} {
    fail "no clock $name in $::env(SDC_FILE)"
  }
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}
set from_inputs [instance_names [get_fanout -from $data_inputs -endpoints_only -trace_arcs enabled]]
set to_outputs [instance_names [get_fanin -to [all_outputs] -startpoints_only -trace_arcs enabled]]

set bank_pins {}
set banks {}
foreach inst [bank_macros] {
  lappend bank_pins [get_pins [$inst getName]/$::env(BANK_CLOCK_PIN)]
  lappend banks [$inst getName]
}
if {[llength $bank_pins] != 4} {
  fail "found [llength $bank_pins] banks of $::env(MACRO_MASTER), not 4"
}

set clocked {}
foreach name $clock_names {
  set registers {}
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set inst [get_property $pin instance]
    if {[get_full_name $inst] ni $banks} {
      dict set registers [get_full_name $inst] $pin
      dict set clocked [get_full_name $inst] $name
    }
  }
  if {[dict size $registers] == 0} {
    fail "$name reaches no registers"
  }

  set ports {}
  dict for {inst pin} $registers {
    if {$inst in $from_inputs || $inst in $to_outputs} {
      dict set ports $inst $pin
    }
  }
  if {[dict size $ports] == 0} {
    fail "no register of $name takes data from a port or drives one"
  }

  set srams {}
  foreach pin $bank_pins {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] { get_property $clock name }] $name] >= 0} {
      lappend srams $pin
    }
  }

  set gates 0
  set gate_pins {}
  set buffers 0
  set inverters 0
  set others {}
  foreach source [get_property [get_clocks $name] sources] {
    foreach cell [get_fanout -from $source -only_cells -trace_arcs all] {
      if {[get_full_name $cell] in [list "" {*}$banks]} {
        continue
      }
      if {[get_property $cell is_clock_gate]} {
        incr gates
        set pin [get_pins [get_full_name $cell]/CLK]
        lappend gate_pins $pin

        # a gate whose enable comes from a port is timed against its own clock pin, so it
        # joins the port registers
        if {[get_full_name $cell] in $from_inputs} {
          dict set ports [get_full_name $cell] $pin
        }
      } elseif {[get_property $cell is_sequential]} {
        continue
      } elseif {[get_property $cell is_buffer]} {
        incr buffers
      } elseif {[get_property $cell is_inverter]} {
        incr inverters
      } else {
        lappend others [get_full_name $cell]
      }
    }
  }
  if {[llength $others] > 0} {
    puts "INFO $name tree holds [llength $others] other cells ([join [lrange $others 0 3] {, }])"
  }

  dict set trees $name [dict create period [get_property [get_clocks $name] period] \
    registers $registers ports $ports srams $srams gate_pins $gate_pins \
    gates $gates buffers [expr {$buffers + $inverters}] inverters $inverters]
}

# registers that no clock reaches in this mode
set unclocked {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [get_full_name [get_property $pin instance]]
  if {$inst ni $banks && ![dict exists $clocked $inst]} {
    lappend unclocked $inst
  }
}
if {[llength $unclocked] > 0} {
  puts "INFO [llength $unclocked] registers take no rising clock edge ([join [lrange $unclocked 0 3] {, }])"
}
set latches [all_registers -level_sensitive -cells]
if {[llength $latches] > 0} {
  puts "INFO [llength $latches] latches are left out of the registers\
    ([join [lrange [lmap latch $latches { get_full_name $latch }] 0 3] {, }])"
}

# parasitics of the routed wires
# a tree without wires would be timed on no parasitics at all, so a database before routing is refused
foreach port $clock_ports {
  set net [[[block] findBTerm $port] getNet]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    fail "clock port $port has no routed net in $database"
  }
}
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out_dir/clock_tree_$corner.spef
read_spef $out_dir/clock_tree_$corner.spef

# arrivals
# at the slow corner each SRAM clock pin must be within BANK_CLOCK_LATE_MAX after the
# register mean, since a later pin costs hold buffers on every bank input
set results {}
set late_banks {}
dict for {name tree} $trees {
  set times {}
  dict for {inst pin} [dict get $tree registers] {
    dict set times $inst [insertion_delay $pin]
  }
  set registers [stats [dict values $times]]
  set ports [stats [lmap pin [dict values [dict get $tree ports]] { insertion_delay $pin }]]
  set mean [dict get $registers mean]
  dict set ports spread_low [expr {[dict get $ports min] - $mean}]
  dict set ports spread_high [expr {[dict get $ports max] - $mean}]
  set srams [stats [lmap pin [dict get $tree srams] { insertion_delay $pin }]]
  foreach pin [dict get $tree srams] {
    set late [expr {[insertion_delay $pin] - $mean}]
    puts [format "INFO %s %s at %.1f ps, %+.1f ps from the register mean" $name \
      [get_full_name $pin] [insertion_delay $pin] $late]
    if {$corner eq "ss" && $late > $::env(BANK_CLOCK_LATE_MAX)} {
      lappend late_banks [format "%s %+.1f ps" [get_full_name $pin] $late]
    }
  }
  foreach pin [dict get $tree gate_pins] {
    set block [[[ord::get_db] getChip] getBlock]
    set inst [$block findInst [get_full_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    set microns [expr {double([$block getDefUnits])}]
    puts [format "INFO %s gate %s at %.1f ps, placed at %.1f %.1f um" $name [get_full_name $pin] \
      [insertion_delay $pin] [expr {$x / $microns}] [expr {$y / $microns}]]
  }
  dict set results $name [dict create period [dict get $tree period] registers $registers \
    srams $srams port_registers $ports gates [dict get $tree gates] \
    buffers [dict get $tree buffers] inverters [dict get $tree inverters]]
}

# bank input buffers
# each SRAM input is traced back through its run of one-input cells to the logic that drives
# it; buffers that the hold repair named hold* are counted apart from the others
set bank_inputs {}
foreach inst [bank_macros] {
  set hold 0
  set hold_area 0.0
  set other 0
  set pins 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] || $net eq "NULL" || [[$iterm getMTerm] getName] eq $::env(BANK_CLOCK_PIN) ||
        [$net getSigType] in {POWER GROUND}} {
      continue
    }
    incr pins
    while 1 {
      set driver ""
      foreach candidate [$net getITerms] {
        if {[$candidate isOutputSignal]} {
          set driver [$candidate getInst]
        }
      }
      if {$driver eq "" || [[$driver getMaster] isSequential]} {
        break
      }
      set inputs {}
      foreach term [$driver getITerms] {
        if {[$term isInputSignal]} {
          lappend inputs $term
        }
      }
      if {[llength $inputs] != 1} {
        break
      }
      set master [$driver getMaster]
      if {[string match hold* [$driver getName]]} {
        incr hold
        set hold_area [expr {$hold_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
      } else {
        incr other
      }
      set net [[lindex $inputs 0] getNet]
      if {$net eq "NULL"} {
        break
      }
    }
  }
  puts [format "INFO %s: %d inputs, %d hold buffers (%.2f um2), %d other one-input cells before them" \
    [$inst getName] $pins $hold $hold_area $other]
  dict set bank_inputs [$inst getName] [dict create inputs $pins hold $hold hold_area $hold_area other $other]
}

# table
proc cell {group key {format %8.1f}} {
  if {![dict exists $group $key]} {
    return [format %8s -]
  }
  return [format $format [dict get $group $key]]
}

set table [open $out_dir/clock_tree_$corner.txt.tmp w]
puts $table "Clock trees at the [string toupper $corner] corner, on the extracted wires of $database"
puts $table "Insertion delay in ps from the clock port, midway between early and late arrival.\n"
puts $table [format "%-11s %-15s %6s %8s %8s %8s %8s %8s %8s" \
  clock sinks count min mean max skew below above]
dict for {name result} $results {
  foreach {label key} {registers registers srams srams "port registers" port_registers} {
    set group [dict get $result $key]
    puts $table [format "%-11s %-15s %6d %s %s %s %s %s %s" $name $label [dict get $group count] \
      [cell $group min] [cell $group mean] [cell $group max] [cell $group skew] \
      [cell $group spread_low %+8.1f] [cell $group spread_high %+8.1f]]
  }
}
puts $table ""
puts $table [format "%-11s %8s %6s %8s %10s" clock period gates buffers inverters]
dict for {name result} $results {
  puts $table [format "%-11s %8.1f %6d %8d %10d" $name [dict get $result period] \
    [dict get $result gates] [dict get $result buffers] [dict get $result inverters]]
}
puts $table ""
puts $table [format "%-15s %6s %13s %10s %13s" bank inputs "hold buffers" "area um2" "other cells"]
dict for {name counts} $bank_inputs {
  puts $table [format "%-15s %6d %13d %10.2f %13d" $name [dict get $counts inputs] [dict get $counts hold] \
    [dict get $counts hold_area] [dict get $counts other]]
}
close $table

# json for the hand-off views
proc json_number {group key} {
  if {![dict exists $group $key]} {
    return null
  }
  return [format %.1f [dict get $group $key]]
}

proc json_group {group keys} {
  set fields [list "\"count\": [dict get $group count]"]
  foreach key $keys {
    lappend fields "\"$key\": [json_number $group $key]"
  }
  return "{[join $fields {, }]}"
}

set clocks {}
dict for {name result} $results {
  lappend clocks [format {"%s": {"period": %s, "registers": %s, "srams": %s, "port_registers": %s, "gates": %d, "buffers": %d}} \
    $name [format %g [dict get $result period]] \
    [json_group [dict get $result registers] {min mean max skew}] \
    [json_group [dict get $result srams] {min mean max skew}] \
    [json_group [dict get $result port_registers] {min mean max spread_low spread_high}] \
    [dict get $result gates] [dict get $result buffers]]
}
set json [open $out_dir/clock_tree_$corner.json.tmp w]
puts $json "{\"corner\": \"$corner\", \"clocks\": {[join $clocks {, }]}}"
close $json

file rename -force $out_dir/clock_tree_$corner.txt.tmp $out_dir/clock_tree_$corner.txt
file rename -force $out_dir/clock_tree_$corner.json.tmp $out_dir/clock_tree_$corner.json
set table [open $out_dir/clock_tree_$corner.txt]
puts [read $table]
close $table
if {[llength $late_banks] > 0} {
  fail "SRAM clock pins more than $::env(BANK_CLOCK_LATE_MAX) ps after the register mean: [join $late_banks {, }]"
}
