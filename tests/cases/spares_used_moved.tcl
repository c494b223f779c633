source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# a spare on the list moves two rows north; a list without it gains it first
set name spare_01_sdff_0
set handle [open $::env(CASE_USED_LIST)]
set names [split [string trim [read $handle]] \n]
close $handle
set listed [expr {$name in $names}]
if {!$listed} {
  set handle [open $::env(CASE_USED_LIST) w]
  puts $handle [join [concat $names $name] \n]
  close $handle
}
set inst [[block] findInst $name]
if {$inst eq "NULL"} {
  error "no $name"
}
lassign [$inst getLocation] x y
lassign [site_size] site_width row_height
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 2 * [to_dbu $row_height]}]
$inst setPlacementStatus FIRM
puts "moved $name two rows north, [expr {$listed ? "already on" : "added to"}] the list"

write_db $::env(CASE_OUT)
