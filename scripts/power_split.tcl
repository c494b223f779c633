proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

# the key of a pin or port in the activity file
proc activity_key {object} {
  return [string map {\\ {} / .} [get_full_name $object]]
}

# inputs
set out_dir $::env(POWER_SPLIT_DIR)
set layout $::env(POWER_LAYOUT)
set libraries [string map {"|" " "} $::env(POWER_LIBERTY)]
set lefs [string map {"|" " "} $::env(POWER_LEF)]
set spef $::env(POWER_SPEF)
set port_sdc $::env(POWER_SDC)
set activity $::env(POWER_ACTIVITY)
set inputs [list $layout {*}$libraries $spef $port_sdc $activity]
if {[file extension $layout] ne ".odb"} {
  lappend inputs {*}$lefs
}
foreach file $inputs {
  if {![file readable $file] || [file size $file] == 0} {
    fail "can't read $file"
  }
}
file mkdir $out_dir

# design and parasitics
foreach lib $libraries {
  read_liberty $lib
}
if {[file extension $layout] eq ".odb"} {
  if {[catch {read_db $layout} message]} {
    fail "can't read $layout ($message)"
  }
} else {
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $layout
}
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  fail "$spef divides its names with '$divider', and only '/' is read here"
}
read_spef $spef
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $port_sdc

# activity
# The file calls the timer's two activity setters by their inner names, which the router
# lacks, so they are given here over set_power_activity. Its density counts per ns, the
# file's rates per s.
foreach {setter option} {set_power_pin_activity -pins set_power_input_port_activity -input_ports} {
  if {[info commands ::sta::$setter] eq ""} {
    proc ::sta::$setter [list object rate duty] [string map [list OPTION $option] {
      set_power_activity OPTION [list $object] -density [expr {$rate * 1e-9}] -duty $duty
    }]
  }
}
namespace eval ::so {}
source $activity
if {![array exists ::so::activity]} {
  fail "$activity sets no activity"
}

# kinds of master
set block [ord::get_db_block]
set kinds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    continue
  }
  set cell [get_lib_cells -quiet */$name]
  if {[$master isBlock]} {
    if {[llength $cell] == 0} {
      fail "macro $name has no Liberty"
    }
    set kind macro
  } elseif {[llength $cell] == 0} {
    set kind physical
  } elseif {[get_property $cell is_clock_gate]} {
    set kind clock_gate
  } elseif {[get_property $cell is_sequential]} {
    set kind register
  } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
    set kind buffer
  } else {
    set kind logic
  }
  dict set kinds $name $kind
}

proc kind {inst} {
  return [dict get $::kinds [[$inst getMaster] getName]]
}

proc output_nets {inst} {
  set nets {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend nets [$term getNet]
    }
  }
  return $nets
}

# clock roots, found back from every clock pin through buffers and clock gates
set roots {}
set seen {}
foreach inst [$block getInsts] {
  if {[kind $inst] ni {register clock_gate}} {
    continue
  }
  foreach term [$inst getITerms] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" || [$term getNet] eq "NULL"} {
      continue
    }
    set net [$term getNet]
    while {![dict exists $seen [$net getName]]} {
      dict set seen [$net getName] 1
      set driver ""
      foreach load [$net getITerms] {
        if {[$load isOutputSignal]} {
          set driver $load
        }
      }
      if {$driver eq "" || [kind [$driver getInst]] ni {buffer clock_gate}} {
        dict set roots [$net getName] $net
        break
      }
      set next ""
      foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL" &&
            ([kind [$driver getInst]] eq "buffer" || [[$input getMTerm] getSigType] eq "CLOCK")} {
          set next [$input getNet]
        }
      }
      if {$next eq ""} {
        dict set roots [$net getName] $net
        break
      }
      set net $next
    }
  }
}

# clock nets, forward from the roots through buffers and the clock pins of clock gates
set clock_nets {}
set queue [dict values $roots]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $clock_nets [plain [$net getName]]]} {
    continue
  }
  dict set clock_nets [plain [$net getName]] 1
  foreach term [$net getITerms] {
    set inst [$term getInst]
    if {![$term isInputSignal]} {
      continue
    }
    if {[kind $inst] eq "buffer" ||
        ([kind $inst] eq "clock_gate" && [[$term getMTerm] getSigType] eq "CLOCK")} {
      lappend queue {*}[output_nets $inst]
    }
  }
}
puts "INFO clock roots: [lsort [lmap net [dict values $roots] {plain [$net getName]}]]"
puts "INFO clock nets: [dict size $clock_nets]"

# connectivity
set table [open $out_dir/nets.tsv w]
puts $table "net\tclock\tdriver\tloads"
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach term [$net getITerms] {
    set name [plain [[$term getInst] getName]]
    if {[$term isOutputSignal]} {
      lappend drivers $name
    } else {
      lappend loads $name
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      lappend drivers port:[$port getName]
    } else {
      lappend loads port:[$port getName]
    }
  }
  puts $table [join [list [plain [$net getName]] [dict exists $clock_nets [plain [$net getName]]] \
    [join $drivers " "] [join $loads " "]] \t]
}
close $table

# class of each instance
set classes {}
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind in {buffer logic}} {
    foreach net [output_nets $inst] {
      if {[dict exists $clock_nets [plain [$net getName]]]} {
        set kind clock_tree
      }
    }
  }
  if {$kind eq "buffer"} {
    set kind logic
  }
  dict set classes [plain [$inst getName]] $kind
}

# power of every instance with the whole activity
set scene [sta::cmd_scene]
set rows {}
set unannotated 0
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  if {![dict exists $classes $name]} {
    fail "$name is in the timer's netlist and not in the layout"
  }
  set class [dict get $classes $name]
  set wire 0.0
  set pin 0.0
  foreach term [get_pins -quiet -of_objects $inst] {
    if {[$term is_pwr_gnd] || [$term net] eq "NULL" || [$inst liberty_cell] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $term activity] 2] ne "user"} {
      incr unannotated
    }
    if {$class in {clock_tree clock_gate} && [get_property $term direction] eq "output"} {
      set wire [expr {$wire + [[$term net] wire_capacitance $scene max]}]
      set pin [expr {$pin + [[$term net] pin_capacitance $scene max]}]
    }
  }
  dict set rows $name [list [get_property $inst ref_name] $class \
    {*}[lrange [sta::instance_power $inst $scene] 0 2] 0.0 $wire $pin]
}
puts "INFO pins without activity from the file: $unannotated"

# power of the clock pins alone: every other pin of a register or macro keeps its duty
# and stops toggling, so that what stays of its internal power is the clock's. Every pin
# is set before the first figure is read, because each change of activity makes the
# timer find the power of the whole design again.
set clocked_instances {}
foreach inst [sta::network_leaf_instances] {
  set name [plain [get_full_name $inst]]
  if {[dict get $classes $name] ni {register macro}} {
    continue
  }
  set clocked 0
  foreach term [get_pins -quiet -of_objects $inst] {
    if {[$term is_pwr_gnd] || [$term net] eq "NULL"} {
      continue
    }
    if {[dict exists $clock_nets [plain [get_full_name [$term net]]]]} {
      incr clocked
      continue
    }
    set key [activity_key $term]
    if {[info exists ::so::activity($key)]} {
      sta::set_power_pin_activity $term 0 [lindex $::so::activity($key) 1]
    }
  }
  if {$clocked != 1} {
    fail "$name has $clocked pins on clock nets"
  }
  lappend clocked_instances $name $inst
}
foreach {name inst} $clocked_instances {
  set row [dict get $rows $name]
  dict set rows $name [lreplace $row 5 5 [lindex [sta::instance_power $inst $scene] 0]]
}

set table [open $out_dir/instances.tsv w]
puts $table "instance\tcell\tclass\tinternal_w\tswitching_w\tleakage_w\tclock_pin_w\tclock_wire_f\tclock_pin_f"
dict for {name row} $rows {
  puts $table [join [list $name {*}$row] \t]
}
close $table

# clock gate enables and SRAM enables
set table [open $out_dir/enables.tsv w]
puts $table "instance\tpin\trate\tduty\tclock_net"
foreach inst [$block getInsts] {
  set kind [kind $inst]
  if {$kind eq "clock_gate"} {
    set enable ENA
  } elseif {$kind eq "macro"} {
    set enable ce_in
  } else {
    continue
  }
  set name [plain [$inst getName]]
  set key $name.$enable
  if {![info exists ::so::activity($key)]} {
    fail "$activity has no activity for $key"
  }
  set gated ""
  foreach net [output_nets $inst] {
    if {[dict exists $clock_nets [plain [$net getName]]]} {
      set gated [plain [$net getName]]
    }
  }
  puts $table [join [list $name $enable {*}$::so::activity($key) $gated] \t]
}
close $table

puts "INFO instances: [dict size $rows]"
