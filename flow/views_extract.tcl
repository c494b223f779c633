source flow/common.tcl
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]
set views $::env(VIEWS_DIR)

# one corner a session, so the fast corner never takes a slow delay
set ::clock_tree_built 1
load_stage 12_final
define_corners $corner
foreach lib [env_list $libraries] {
  read_liberty -corner $corner $lib
}
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift $::env(SHIFT_SDC_FILE)
define_scene shift_$corner -mode shift -liberty [env_list $libraries]
source $::env(SET_RC_TCL)

# parasitics
# the kit's rules hold one process model, so the slow and the fast corner are extracted alike
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/$::env(DESIGN_NAME)_$corner.spef
read_spef $views/$::env(DESIGN_NAME)_$corner.spef

# mean register arrival of each clock in each mode
set arrivals [open $views/work/arrival_$corner.txt w]
foreach mode {func shift} scene [list $corner shift_$corner] {
  set_mode $mode
  set_propagated_clock [all_clocks]
  foreach clock {core_clk fabric_clk} {
    set mean [mean_clock_arrival $clock $scene]
    set period [get_property [get_clocks $clock] period]
    if {$mean <= 0 || $mean >= $period} {
      error "$clock arrives at $mean ps on average in mode $mode, outside its period of $period ps: no built tree"
    }
    puts $arrivals [format "%s %s %.1f" $mode $clock $mean]
    puts [format "mean arrival %s %s %s: %.1f ps" $mode $clock $corner $mean]
  }
}
close $arrivals
