source flow/common.tcl
read_db $::env(CASE_IN)

# the list of spares in use is named but gone
file delete $::env(CASE_USED_LIST)
puts "removed $::env(CASE_USED_LIST)"

write_db $::env(CASE_OUT)
