source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# spare_10_nor2_1 is taken into use as a change would take it, and the list is left as it is:
# both inputs leave the tie for the net of the nearest logic input, and the output drives
# that input in its place
set spare [[block] findInst spare_10_nor2_1]
if {$spare eq "NULL"} {
  error "no spare_10_nor2_1"
}
lassign [$spare getLocation] spare_x spare_y
set best ""
set nearest 1e12
foreach inst [[block] getInsts] {
  if {[string match spare_* [$inst getName]] || [[$inst getMaster] getType] ne "CORE"} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
  if {$distance >= $nearest} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && ![$iterm isClocked]} {
      set best $iterm
      set nearest $distance
      break
    }
  }
}
if {$best eq ""} {
  error "no logic input found near spare_10_nor2_1"
}
set source [$best getNet]
foreach pin {A B} {
  set iterm [$spare findITerm $pin]
  $iterm disconnect
  $iterm connect $source
}
set net [odb::dbNet_create [block] spare_case_net]
[$spare findITerm Y] connect $net
$best disconnect
$best connect $net
puts "spare_10_nor2_1 reads [$source getName] and drives [[$best getInst] getName]/[[$best getMTerm] getName]"

write_db $::env(CASE_OUT)
