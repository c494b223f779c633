source flow/common.tcl
load_stage 11_eco

filler_placement [env_list FILL_CELLS]
global_connect
check_placement

set unconnected 0
foreach inst [[block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are not connected"
}

save_stage 12_final
write_def $::env(FINAL_DIR)/$::env(DESIGN_NAME).def
write_verilog $::env(FINAL_DIR)/$::env(DESIGN_NAME).v
