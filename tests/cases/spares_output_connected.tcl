source flow/common.tcl
read_db $::env(CASE_IN)
foreach object [concat [[block] getInsts] [[block] getNets]] {
  $object setDoNotTouch 0
}

# the first input of a logic cell next to island 50 moves onto a spare buffer's output
set spare [[block] findInst spare_50_buf_0]
if {$spare eq "NULL"} {
  error "no spare_50_buf_0"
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
  error "no logic input found near spare_50_buf_0"
}
set output ""
foreach iterm [$spare getITerms] {
  if {[$iterm isOutputSignal]} {
    set output $iterm
  }
}
set net [odb::dbNet_create [block] spare_case_net]
$output connect $net
$best disconnect
$best connect $net
puts "[[$best getInst] getName]/[[$best getMTerm] getName] now reads spare_50_buf_0"

write_db $::env(CASE_OUT)
