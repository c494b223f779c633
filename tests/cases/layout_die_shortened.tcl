read_db $::env(CASE_IN)

# the die loses a tenth of its height, so that it is 4.5 times as tall as it is wide
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMin] + round(0.9 * [$die dy])}]]

write_db $::env(CASE_OUT)
