source flow/common.tcl
read_db $::env(CASE_IN)

# buffers worth a fifth of the band's area are stacked over the cells there
lassign [dict get [floorplan_zones] band] x0 y0 x1 y1
set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
set width [to_um [$master getWidth]]
set height [to_um [$master getHeight]]
set count [expr {int(ceil(0.2 * ($x1 - $x0) * ($y1 - $y0) / ($width * $height)))}]
set per_row [expr {int(($x1 - $x0) / $width)}]
set rows [expr {int(($y1 - $y0) / $height)}]
for {set index 0} {$index < $count} {incr index} {
  set inst [odb::dbInst_create [block] $master crowd_$index]
  set x [expr {$x0 + ($index % $per_row) * $width}]
  set y [expr {$y0 + ($index / $per_row % $rows) * $height}]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
}
puts "added $count [$master getName] to the band"

write_db $::env(CASE_OUT)
