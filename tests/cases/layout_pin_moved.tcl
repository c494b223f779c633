read_db $::env(CASE_IN)

# the estimate's valid bit leaves the west edge for the same height on the east edge
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [lindex [[lindex [[$block findBTerm eq_est_valid] getBPins] 0] getBoxes] 0]
set x [expr {double([[$block getDieArea] xMax]) / $dbu}]
set y [expr {double([$box yCenter]) / $dbu}]
place_pin -pin_name eq_est_valid -layer [[$box getTechLayer] getName] -location [list $x $y]

write_db $::env(CASE_OUT)
