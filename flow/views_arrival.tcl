source flow/common.tcl
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]
set spef $::env(VIEW_SPEF)

foreach lib [env_list $libraries] {
  read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $::env(VIEW_DEF)

# parasitics
# the kit's via resistance goes into the cut layers before extraction, as the sign-off sets it,
# because the technology LEF gives none
if {$::env(VIEW_STEP) eq "extract"} {
  source $::env(SET_RC_TCL)
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  exit
}
read_spef $spef

# mean register arrival as the sign-off's port budgets count it
# Only the functional mode is measured. With scan_en at 1 the kit's clock gate passes no rising
# edge in this timer, so the shift mode would lose the 3,981 core_clk registers behind the gates,
# which the sign-off keeps. The tree is the same in both modes.
set mode func
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set arrivals [open $::env(VIEW_ARRIVAL_FILE) w]
foreach clock {core_clk fabric_clk} {
  set mean [mean_clock_arrival $clock]
  set period [get_property [get_clocks $clock] period]
  if {$mean <= 0 || $mean >= $period} {
    error "$clock arrives at $mean ps on average in mode $mode, outside its period of $period ps: no built tree"
  }
  puts $arrivals [format "%s %s %.1f" $mode $clock $mean]
  puts [format "sign-off arrival %s %s %s: %.1f ps" $mode $clock $corner $mean]
}
close $arrivals
