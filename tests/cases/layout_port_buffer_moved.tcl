read_db $::env(CASE_IN)

# the buffer of the write data's low bit moves 12 um up from its pin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer [[lindex [[[$block findBTerm {ahb_hwdata[0]}] getNet] getITerms] 0] getInst]
lassign [$buffer getLocation] x y
$buffer setPlacementStatus PLACED
$buffer setLocation $x [expr {$y + 12 * $dbu}]

write_db $::env(CASE_OUT)
