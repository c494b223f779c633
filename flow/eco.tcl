source flow/common.tcl
source flow/corners.tcl
set ::clock_tree_built 1
load_corners 11_route
add_shift_mode
set_propagated_clock [all_clocks]
bank_hold_margin
set reports $::env(REPORTS_DIR)

read_spef $::env(PLACE_DIR)/11_route.spef
report_corners 11_eco_before

# cells before the repair
set before [dict create]
foreach inst [[block] getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# slew and hold repair on the extracted wires
# scan enable is held constant in both modes, and the repair passes over a constant net, so
# its tree is repaired with the case analysis lifted; two of its pins were 8 ps over the slew
# limit on the extracted wires
global_route -start_incremental
set members [release_groups]
foreach mode {func shift} {
  set_mode $mode
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
}
set_mode func
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
foreach {mode value} {func 0 shift 1} {
  set_mode $mode
  set_case_analysis $value [get_ports $::env(SCAN_ENABLE_PORT)]
}
set_mode func
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(SETUP_MARGIN)
restore_groups $members

# only new and resized cells move in legalization
set changed {}
set held {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
puts "hold repair added or resized [llength $changed] cells"
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# nets of the changed cells are routed again
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rerouting [dict size $touched] nets"
global_route -end_incremental -congestion_report_file $reports/11_eco_congestion.rpt

if {[llength $changed] > 0} {
  detailed_route \
    -output_drc $reports/11_eco_drc.rpt \
    -droute_end_iter $::env(DRT_END_ITERATION) \
    -verbose 1
}

set markers 0
if {[file exists $reports/11_eco_drc.rpt]} {
  set report [open $reports/11_eco_drc.rpt]
  foreach line [split [read $report] \n] {
    incr markers [string match "violation type*" $line]
  }
  close $report
}
puts "detailed routing left $markers violations"
puts "antenna violations after routing: [check_antennas -report_file $reports/11_eco_antenna.rpt]"

save_stage 11_eco 1

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(PLACE_DIR)/11_eco.spef
read_spef $::env(PLACE_DIR)/11_eco.spef
report_corners 11_eco
