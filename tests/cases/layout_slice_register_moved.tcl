read_db $::env(CASE_IN)
set block [ord::get_db_block]

# one register of the first slice moves to the middle of the south edge, where no slice lies
set moved NULL
foreach group [$block getGroups] {
  if {[string match slice_* [$group getName]]} {
    set moved [lindex [$group getInsts] 0]
    break
  }
}
if {$moved eq "NULL"} {
  error "no slice found"
}
set core [$block getCoreArea]
$moved setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [$core yMin]
puts "moved [$moved getName] to the south end"

write_db $::env(CASE_OUT)
