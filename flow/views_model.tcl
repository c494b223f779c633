source flow/common.tcl
set corner $::env(VIEW_CORNER)
set libraries [dict get {ss LIB_FILES ff FAST_LIB_FILES} $corner]
set views $::env(VIEWS_DIR)

load_stage 12_final
foreach lib [env_list $libraries] {
  read_liberty $lib
}

# the model's constraints have no driving cell, which the model would add to every arc
read_sdc $views/work/model_$corner.sdc
source $::env(SET_RC_TCL)
read_spef $views/$::env(DESIGN_NAME)_$corner.spef
set_propagated_clock [all_clocks]

# worst slack of each clock as the model sees it
report_checks -path_delay max -group_path_count 1 -format end
report_checks -path_delay min -group_path_count 1 -format end

set model $views/$::env(DESIGN_NAME)_$corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $model.tmp

# the writer's own comment line goes, so the view names no program
set handle [open $model.tmp]
set text [read $handle]
close $handle
regsub -line {^/\* generated-by:.*\*/\n} $text "" text
set handle [open $model w]
puts -nonewline $handle $text
close $handle
file delete $model.tmp
