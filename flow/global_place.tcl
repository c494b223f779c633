source flow/common.tcl
load_stage 7_spares 1
set_dont_use [env_list DONT_USE_CELLS]

run_hook PRE_GLOBAL_PLACE_TCL
if {$::env(GPL_TIMING_DRIVEN)} {
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
} else {
  global_placement -density $::env(PLACE_DENSITY)
}

# the band's density screen guides global placement only, since the legalizer would take
# it for a hard blockage and empty the band
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement
check_placement

# the slice registers were firm so that the rest grew around them, and from here on their
# regions hold them, so that later legalization moves them only within a box
foreach inst [[block] getInsts] {
  set property [odb::dbStringProperty_find $inst slice]
  if {$property eq "NULL"} {
    continue
  }
  set name [$property getValue]
  set group [[block] findGroup $name]
  if {$group eq "NULL"} {
    set group [odb::dbGroup_create [[block] findRegion $name] $name]
  }
  $group addInst $inst
  $inst setPlacementStatus PLACED
}

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $reports/8_global_place_setup.rpt
report_checks -path_delay min -group_path_count 5 > $reports/8_global_place_hold.rpt
report_tns > $reports/8_global_place_summary.rpt
report_wns >> $reports/8_global_place_summary.rpt
report_worst_slack -max >> $reports/8_global_place_summary.rpt
report_worst_slack -min >> $reports/8_global_place_summary.rpt
report_design_area >> $reports/8_global_place_summary.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/8_global_place_endpoints.rpt

save_stage 8_global_place 1
write_verilog $::env(PLACE_DIR)/8_global_place.v
