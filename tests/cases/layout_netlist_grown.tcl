read_db $::env(CASE_IN)

# the netlist grew by a tenth after the die was sized for it
set area [odb::dbDoubleProperty_find [ord::get_db_block] synth_cell_area]
$area setValue [expr {1.1 * [$area getValue]}]

write_db $::env(CASE_OUT)
