source flow/common.tcl
read_db $::env(CASE_IN)

# the list names a spare that the database leaves tied and open
set handle [open $::env(CASE_USED_LIST)]
set names [split [string trim [read $handle]] \n]
close $handle
set handle [open $::env(CASE_USED_LIST) w]
puts $handle [join [concat $names spare_20_xor2_0] \n]
close $handle
puts "spare_20_xor2_0 added to the list"

write_db $::env(CASE_OUT)
