# Failing setup endpoints of a placed or routed stage at the slow corner, by unit and by
# register family (the pipeline stage), with the worst path into each unit.
#   TRIAL_STAGE   stage database under PLACE_DIR, such as 8_global_place
#   TRIAL_OUT     report file
#   TRIAL_PATHS   full paths to write, one per unit (default 1)
# Parasitics are the placement estimate for a placed stage, and the extracted SPEF for a
# routed one when TRIAL_SPEF names it; clocks are ideal before the tree and propagated after.
source flow/common.tcl
set built [regexp {^1[0-2]_} $::env(TRIAL_STAGE)]
if {$built} {
  set ::clock_tree_built 1
}
load_stage $::env(TRIAL_STAGE) 1
if {$built} {
  set_propagated_clock [all_clocks]
}
if {[info exists ::env(TRIAL_SPEF)] && $::env(TRIAL_SPEF) ne ""} {
  read_spef $::env(TRIAL_SPEF)
} else {
  estimate_parasitics -placement
}
set paths_per_unit [expr {[info exists ::env(TRIAL_PATHS)] ? $::env(TRIAL_PATHS) : 1}]

# the family of a register is its name without indices and the mapper's suffix
proc family {name} {
  regsub {\$_[A-Z0-9_]+_$} $name {} name
  regsub -all {\[[0-9]+\]} $name {[]} name
  return $name
}

proc endpoint_object {name} {
  set object [get_pins -quiet $name]
  if {$object eq ""} {
    set object [get_ports $name]
  }
  return $object
}

proc unit_of {name} {
  set first [lindex [split $name .] 0]
  if {[string match u_* $first]} {
    return $first
  }
  return top
}

set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
set units [dict create]
set families [dict create]
set starts [dict create]
set worst_pin [dict create]
set count 0
set tns 0.0
foreach end $ends {
  set pin [get_property $end endpoint]
  set slack [get_property $end slack]
  set end_name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    set end_inst $end_name
  } else {
    set end_inst [get_full_name [get_cells -of_objects $pin]]
  }
  set start [get_property $end startpoint]
  if {[get_property $start is_port]} {
    set start_name [get_full_name $start]
  } else {
    set start_name [get_full_name [get_cells -of_objects $start]]
  }
  set unit [unit_of $end_inst]
  set fam "[family $end_inst]"
  set key "[family $start_name] -> $fam"
  incr count
  set tns [expr {$tns + $slack}]
  foreach {table name} [list units $unit families $fam starts $key] {
    set current [dict create count 0 tns 0.0 worst 0.0]
    if {[dict exists [set $table] $name]} {
      set current [dict get [set $table] $name]
    }
    dict incr current count
    dict set current tns [expr {[dict get $current tns] + $slack}]
    if {$slack < [dict get $current worst]} {
      dict set current worst $slack
    }
    dict set $table $name $current
  }
  if {![dict exists $worst_pin $unit]} {
    dict set worst_pin $unit [list $end_name]
  } elseif {[llength [dict get $worst_pin $unit]] < $paths_per_unit} {
    dict lappend worst_pin $unit $end_name
  }
}

set out [open $::env(TRIAL_OUT) w]
puts $out "failing setup endpoints at core_clk period\
  [get_property [get_clocks core_clk] period] ps, stage $::env(TRIAL_STAGE): $count, TNS [format %.1f $tns] ps"
proc table {out title rows} {
  puts $out ""
  puts $out $title
  puts $out [format "  %-64s %6s %9s %10s" name count worst_ps tns_ps]
  set sorted [lsort -real -index 1 [lmap {name row} $rows { list $name [dict get $row worst] }]]
  foreach entry $sorted {
    set name [lindex $entry 0]
    set row [dict get $rows $name]
    puts $out [format "  %-64s %6d %9.1f %10.1f" $name [dict get $row count] [dict get $row worst] [dict get $row tns]]
  }
}
table $out "by unit of the endpoint" $units
table $out "by register family of the endpoint (pipeline stage)" $families
table $out "by start family and end family" $starts
close $out

# the worst path into every unit, failing or not
set all_ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 1e30 -sort_by_slack]
foreach end $all_ends {
  set pin [get_property $end endpoint]
  if {[get_property $pin is_port]} {
    set unit top
  } else {
    set unit [unit_of [get_full_name [get_cells -of_objects $pin]]]
  }
  if {![dict exists $worst_pin $unit]} {
    dict set worst_pin $unit [list [get_full_name $pin]]
  }
}
set stream [open $::env(TRIAL_OUT) a]
puts $stream "\nworst setup slack by unit"
dict for {unit pins} $worst_pin {
  puts $stream [format "  %-16s %9.1f ps  %s" $unit [get_property [lindex [find_timing_paths -path_delay max -to [endpoint_object [lindex $pins 0]]] 0] slack] [lindex $pins 0]]
}
close $stream

foreach unit [dict keys $worst_pin] {
  foreach pin [dict get $worst_pin $unit] {
    set stream [open $::env(TRIAL_OUT) a]
    puts $stream "\nworst path into $unit, to $pin"
    close $stream
    report_checks -path_delay max -to [endpoint_object $pin] -fields {slew cap fanout} -format full >> $::env(TRIAL_OUT)
  }
}
puts "wrote $::env(TRIAL_OUT): $count failing endpoints"
