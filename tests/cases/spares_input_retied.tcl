source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# an input of island 12 moves to the high tie of island 13
set iterm [[block] findITerm spare_12_nand2_1/A]
set net [[block] findNet spare_13_high]
if {$iterm eq "NULL" || $net eq "NULL"} {
  error "no spare_12_nand2_1/A or spare_13_high"
}
$iterm disconnect
$iterm connect $net
puts "spare_12_nand2_1/A tied to spare_13_high"

write_db $::env(CASE_OUT)
