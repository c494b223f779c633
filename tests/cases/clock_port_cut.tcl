read_db $::env(CASE_IN)
set block [ord::get_db_block]

# fabric_clk loses its port, so its clock is defined but reaches no register
set port [$block findBTerm fabric_clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "fabric_clk has no net"
}
puts "fabric_clk cut from net [[$port getNet] getName]"
$port disconnect

write_db $::env(CASE_OUT)
