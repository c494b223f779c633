set options [dict merge [dict create parameters {} effort medium seed 0 arrays words registers {}] [dict create {*}$argv]]
set out [dict get $options out]
set top [dict get $options top]
file mkdir $out
set_thread_count [dict get $options threads]

# libraries
# the standard cells go first because the first library sets the units (ps and fF)
foreach library [dict get $options libs] {
    read_liberty $library
}
foreach library [dict get $options macro_libs] {
    read_liberty $library
}
foreach lef [dict get $options lefs] {
    read_lef $lef
}
flow_source [dict get $options rc]

# cells
# the scan swap needs an SDFH twin for every flop, so flops without one are barred
set_dont_use {DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQN* DHLx* DLLx* SDF*}
# flops and clock gates stay LVT
set_dont_use {DFF*_R DFF*_SL ICG*_R ICG*_SL}
# the platform bars the fractional sizes, which crowd the pin tracks
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7*}

# sources
set parameters [concat {*}[lmap parameter [dict get $options parameters] { list -parameter $parameter }]]
read_rtl -top $top -arrays [dict get $options arrays] {*}$parameters {*}[dict get $options files]

# registers keep their names and polarity for the scan swap and the equivalence proof
# a list names them as the sign-off check's reading of the sources does, with the rows of some arrays joined
if {[dict get $options registers] ne {}} {
    set_register_policy -like [dict get $options registers] keep
} else {
    set_register_policy keep
}
set_keep_registers
set_design_rules -same_polarity

# constraints
read_sdc -read_dir [dict get $options sdc_dir] [dict get $options sdc]

# high effort also builds at medium effort and keeps the one that its layout estimate rates
# better (FLOW-047). The pick flipped between releases 1.2 and 1.3 on a 0.2% rating, for 5% more
# cells, and at 869 ps the medium build placed 12 ps worse and over the outline's area. A dump
# leaves the further build out (FLOW-043), so the netlist is always the high-effort build.
# The seed draws the order in which gates are met; tools.mk builds several and keeps one.
synthesize -effort [dict get $options effort] -seed [dict get $options seed] -stages $out/stages \
    -dump map=$out/mapped_registers.tsv

# reports
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt
report_cell_usage > $out/cells.txt
write_register_record $out/registers.tsv

# cells by kind and flavor, and flops by unit
# only registers keep the path of their module in a flat netlist, so logic is not split by unit
set counts [dict create]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set flavor macro
    regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavor
    set kind logic
    if {[string match DFF* $master]} {
        set kind flop
        set unit [lindex [split [get_full_name $cell] .] 0]
        if {[string match {*$_DFF_*} $unit]} {
            set unit top
        }
        dict incr counts "unit $unit"
    } elseif {[string match ICG* $master]} {
        set kind clock_gate
    } elseif {[get_property $cell is_macro]} {
        set kind macro
    }
    dict incr counts "kind $kind"
    dict incr counts "flavor $flavor"
    dict incr counts "total cells"
}
set report [open $out/counts.txt w]
foreach key [lsort [dict keys $counts]] {
    puts $report [format "%-7s %-24s %7d" {*}$key [dict get $counts $key]]
}
close $report

write_netlist $out/$top.v
