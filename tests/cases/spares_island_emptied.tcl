source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# island 24, in the middle of the band, loses its exclusive-or spare
set inst [[block] findInst spare_24_xor2_0]
if {$inst eq "NULL"} {
  error "no spare_24_xor2_0"
}
odb::dbInst_destroy $inst
puts "removed spare_24_xor2_0"

write_db $::env(CASE_OUT)
