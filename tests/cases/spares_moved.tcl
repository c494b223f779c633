source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# two rows north, on the same sites
set inst [[block] findInst spare_45_sdff_0]
if {$inst eq "NULL"} {
  error "no spare_45_sdff_0"
}
lassign [$inst getLocation] x y
lassign [site_size] site_width row_height
$inst setPlacementStatus PLACED
$inst setLocation $x [expr {$y + 2 * [to_dbu $row_height]}]
$inst setPlacementStatus FIRM
puts "moved spare_45_sdff_0 two rows north"

write_db $::env(CASE_OUT)
