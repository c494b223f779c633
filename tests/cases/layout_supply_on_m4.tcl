read_db $::env(CASE_IN)
set block [ord::get_db_block]

# VDD gets a strap on M4 across the core, halfway up
set core [$block getCoreArea]
set y [expr {([$core yMin] + [$core yMax]) / 2}]
set swire [lindex [[$block findNet VDD] getSWires] 0]
set layer [[[ord::get_db] getTech] findLayer M4]
odb::dbSBox_create $swire $layer [$core xMin] $y [$core xMax] [expr {$y + [$layer getWidth]}] STRIPE

write_db $::env(CASE_OUT)
