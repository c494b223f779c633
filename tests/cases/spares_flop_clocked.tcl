source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# a spare flip-flop's clock pin joins the clock net of the nearest working flip-flop
set spare [[block] findInst spare_20_sdff_0]
if {$spare eq "NULL"} {
  error "no spare_20_sdff_0"
}
lassign [$spare getLocation] spare_x spare_y
set clock ""
set nearest 1e12
foreach inst [[block] getInsts] {
  set pin [$inst findITerm CLK]
  if {[string match spare_* [$inst getName]] || $pin eq "NULL" || [$pin getNet] eq "NULL"
      || [[$inst getMaster] findMTerm SI] eq "NULL"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance < $nearest} {
    set nearest $distance
    set clock [$pin getNet]
  }
}
if {$clock eq ""} {
  error "no clocked flip-flop found"
}
set pin [$spare findITerm CLK]
$pin disconnect
$pin connect $clock
puts "spare_20_sdff_0/CLK on [$clock getName]"

write_db $::env(CASE_OUT)
