read_db $::env(CASE_IN)
set block [ord::get_db_block]

# an inverter in front of one scan input of chain 2, which the structural trace accepts and
# only the shift finds
set handle [open $::env(CASE_LISTING)]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
set flop [$block findInst [lindex [split [lindex $rows 2] ,] end 300]]
if {$flop eq "NULL"} {
  error "the listing names no such flop"
}
set pin [$flop findITerm SI]
set net [$pin getNet]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] case_inverter]
$inverter setLocation {*}[$flop getLocation]
$inverter setPlacementStatus PLACED
set inverted [odb::dbNet_create $block case_inverted]
[$inverter findITerm A] connect $net
[$inverter findITerm Y] connect $inverted
$pin disconnect
$pin connect $inverted
puts "inverted the scan input of [$flop getName]"

write_verilog $::env(CASE_OUT)
