source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

set inst [[block] findInst spare_30_inv_0]
set master [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
if {$inst eq "NULL" || $master eq "NULL"} {
  error "no spare_30_inv_0 or INVx3_ASAP7_75t_L"
}
$inst swapMaster $master
puts "spare_30_inv_0 is now [[$inst getMaster] getName]"

write_db $::env(CASE_OUT)
