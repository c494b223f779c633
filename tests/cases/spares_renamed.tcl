source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

set inst [[block] findInst spare_07_nand2_0]
if {$inst eq "NULL"} {
  error "no spare_07_nand2_0"
}
$inst rename spare_07_nand2_9
puts "renamed spare_07_nand2_0 to [$inst getName]"

write_db $::env(CASE_OUT)
