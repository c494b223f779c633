read_db $::env(CASE_IN)
set block [ord::get_db_block]

# the root net of core_clk loses its wires, as if the tree had never been routed
set net [[$block findBTerm core_clk] getNet]
if {$net eq "NULL" || [$net getWire] eq "NULL"} {
  error "core_clk has no routed net"
}
puts "wires of [$net getName] removed"
odb::dbWire_destroy [$net getWire]

write_db $::env(CASE_OUT)
