source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# a spare flip-flop is spliced into the scan link that ends at the nearest chain flip-flop
set spare [[block] findInst spare_08_sdff_1]
if {$spare eq "NULL"} {
  error "no spare_08_sdff_1"
}
lassign [$spare getLocation] spare_x spare_y
set target ""
set nearest 1e12
foreach inst [[block] getInsts] {
  set pin [$inst findITerm SI]
  if {[string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set target $pin
  }
}
if {$target eq ""} {
  error "no stitched flip-flop found"
}
set link [$target getNet]
set scan_in [$spare findITerm SI]
$scan_in disconnect
$scan_in connect $link
$target disconnect
set net [odb::dbNet_create [block] spare_case_link]
[$spare findITerm QN] connect $net
$target connect $net
puts "spare_08_sdff_1 spliced in ahead of [[$target getInst] getName]"

write_db $::env(CASE_OUT)
