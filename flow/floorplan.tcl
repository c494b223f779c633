source flow/common.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat [env_list SC_LEF] [env_list ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# core from the synthesized area
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# spare islands join the start, because they are placed ahead of the logic
source flow/spare_plan.tcl
set island_area 0.0
foreach entry [spare_island_cells] {
  set master [[ord::get_db] findMaster [lindex $entry 2]]
  if {$master eq "NULL"} {
    error "no master [lindex $entry 2] for the spares"
  }
  set island_area [expr {$island_area + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
}
set spare_area [expr {$island_area * [spare_island_count]}]
puts [format "spares %.1f um2 in %d islands of %.3f um2, %.2f%% of the netlist's %.1f um2 of cells" \
  $spare_area [spare_island_count] $island_area [expr {100.0 * $spare_area / $cell_area}] $cell_area]
set cell_area [expr {$cell_area + $spare_area}]

set core_area [expr {($cell_area + $macro_area) * 100.0 / $::env(CORE_UTILIZATION)}]
puts [format "cells %.1f um2, macros %.1f um2, core %.1f um2" $cell_area $macro_area $core_area]

# die of aspect r and margin m: (w - 2m)(r w - 2m) = core area
set ratio $::env(CORE_ASPECT_RATIO)
set margin $::env(CORE_MARGIN)
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [to_um [$site getWidth]]
set row_height [to_um [$site getHeight]]
set b [expr {2.0 * $margin * (1 + $ratio)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set width [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]

# a width on the site grid puts the height (5 sites = 1 row) on the row grid
set width [expr {ceil($width / $site_width) * $site_width}]
puts [format "the planned utilization gives a die %.3f um wide" $width]

# the outline is fixed at RTL freeze, so a later synthesis can't move it
if {$::env(DIE_WIDTH) ne ""} {
  set width $::env(DIE_WIDTH)
}
set height [expr {$width * $ratio}]
set core [expr {($width - 2 * $margin) * ($height - 2 * $margin)}]
puts [format "die %.3f x %.3f um, %.2f%% utilization at the start" $width $height \
  [expr {100.0 * ($cell_area + $macro_area) / $core}]]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(MAKE_TRACKS)

# the check compares the core with the netlist as it came from synthesis, spares included
odb::dbDoubleProperty_create [block] synth_cell_area $cell_area
odb::dbDoubleProperty_create [block] spare_cell_area $spare_area
odb::dbDoubleProperty_create [block] synth_macro_area $macro_area

save_stage 1_floorplan
