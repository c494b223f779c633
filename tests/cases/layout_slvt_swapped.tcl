read_db $::env(CASE_IN)

# every other LVT and RVT logic cell takes its SLVT twin; spares are dont_touch and stay
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || ![regexp {^(.*)_[LR]$} [$master getName] -> stem]} {
    continue
  }
  if {[incr index] % 2} {
    continue
  }
  set twin [$db findMaster ${stem}_SL]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swapped $swapped cells to SLVT"

write_db $::env(CASE_OUT)
