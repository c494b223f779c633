source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# every cell of island 24 goes, which leaves the middle of the band out of reach
set removed 0
foreach inst [[block] getInsts] {
  if {[string match spare_24_* [$inst getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "island 24 not found"
}
puts "removed $removed cells of island 24"

write_db $::env(CASE_OUT)
