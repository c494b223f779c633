read_db $::env(CASE_IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the estimate's valid net gets a 5 um piece of M8, drawn on a scratch net and appended
set net [[$block findBTerm eq_est_valid] getNet]
set pin [[lindex [$net getITerms] 0] getBBox]
set x [$pin xCenter]
set y [$pin yCenter]
set scratch [odb::dbNet_create $block case_scratch]
set piece [odb::dbWire_create $scratch]
set encoder [odb::dbWireEncoder]
$encoder begin $piece
$encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 5 * $dbu}] $y
$encoder end
[$net getWire] append $piece
odb::dbNet_destroy $scratch

write_db $::env(CASE_OUT)
