source flow/common.tcl
set views $::env(VIEWS_DIR)
set work $views/work
set top $::env(DESIGN_NAME)

load_stage 12_final

# netlists
# a physical-only cell has supply pins alone, and only the physical netlist keeps it
set physical {}
set seen {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {[dict exists $seen [$master getName]]} {
    continue
  }
  dict set seen [$master getName] 1
  set signals [lsearch -all -inline -not [lmap mterm [$master getMTerms] {$mterm getSigType}] POWER]
  if {[llength [lsearch -all -inline -not $signals GROUND]] == 0} {
    lappend physical [$master getName]
  }
}
puts "physical-only masters: [lsort $physical]"
write_verilog -remove_cells $physical $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_physical.v

# abstract
# the whole die is blocked on the signal layers, M8 keeps the outline of its straps, and
# the M9 straps are the supply pins
write_abstract_lef -bloat_occupied_layers $work/occupied.lef
write_abstract_lef $work/merged.lef

proc lef_layers {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  regexp {\n  OBS\n(.*?)\n  END\n} $text -> obstructions
  set layers {}
  foreach line [split $obstructions \n] {
    if {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
      continue
    }
    dict lappend layers $layer $line
  }
  return [list $text $layers]
}

lassign [lef_layers $work/occupied.lef] text occupied
lassign [lef_layers $work/merged.lef] - merged
set signal_layers [lmap level {1 2 3 4 5 6 7} { string cat M $level }]
if {[lsort [lsearch -all -inline -glob [dict keys $occupied] M?]] ne [concat $signal_layers M8 M9]} {
  error "the abstract blocks [dict keys $occupied], not M1 to M9"
}
set obstructions {}
foreach layer $signal_layers {
  lappend obstructions "    LAYER $layer ;" {*}[dict get $occupied $layer]
}
lappend obstructions "    LAYER M8 ;" {*}[dict get $merged M8]

regsub {\n  OBS\n.*?\n  END\n} $text "\n  OBS\n[join $obstructions \n]\n  END\n" text
regsub -all -line {^# generated-by:.*\n} $text "" text
set handle [open $views/$top.lef w]
puts -nonewline $handle $text
close $handle

# pin order of the long edges, north to south
set die [[block] getDieArea]
set rows {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1 || [llength [[lindex $pins 0] getBoxes]] != 1} {
    error "port [$bterm getName] has other than one pin shape"
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  set edge [lindex [lsort -real -index 0 [list \
    [list [expr {[$die xMax] - $x}] east] [list [expr {$x - [$die xMin]}] west] \
    [list [expr {$y - [$die yMin]}] south] [list [expr {[$die yMax] - $y}] north]]] 0 1]
  if {$edge in {east west}} {
    lappend rows [list $edge [$bterm getName] [string tolower [$bterm getIoType]] \
      [[$box getTechLayer] getName] [to_um $x] [to_um $y]]
  }
}

set handle [open $views/${top}_pins.csv w]
puts $handle "edge,rank,port,direction,layer,x_um,y_um"
foreach edge {east west} {
  set rank 0
  foreach row [lsort -real -decreasing -index 5 [lsearch -all -inline -index 0 $rows $edge]] {
    lassign $row edge name direction layer x y
    puts $handle [format "%s,%d,%s,%s,%s,%.3f,%.3f" $edge [incr rank] $name $direction $layer $x $y]
  }
}
close $handle
