read_db $::env(CASE_IN)
set block [ord::get_db_block]

# the flops of chains 3 and 4, in order, from the stitch listing
set handle [open $::env(CASE_LISTING)]
set rows [lrange [split [string trim [read $handle]] "\n"] 1 end]
close $handle
foreach chain {3 4} {
  set flops($chain) {}
  foreach name [lindex [split [lindex $rows $chain] ,] end] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the listing names no instance $name"
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      lappend flops($chain) $inst
    }
  }
}

proc relink {inst net} {
  set pin [$inst findITerm SI]
  $pin disconnect
  $pin connect $net
}

# sixty flops from the middle of chain 3 move into chain 4, which leaves every flop on a
# chain but the two chains 120 flops apart
set before [lindex $flops(3) 200]
set first [lindex $flops(3) 201]
set last [lindex $flops(3) 260]
set after [lindex $flops(3) 261]
set host [lindex $flops(4) 300]
set host_next [lindex $flops(4) 301]
set host_net [[$host_next findITerm SI] getNet]
relink $after [[$before findITerm QN] getNet]
relink $host_next [[$last findITerm QN] getNet]
relink $first $host_net
puts "moved [$first getName] to [$last getName] from chain 3 into chain 4"

write_db $::env(CASE_OUT)
