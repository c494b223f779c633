set mode $::env(INTEGRATION_MODE)
set top_dir $::env(INTEGRATION_TOP_DIR)
set latency_file $::env(INTEGRATION_LATENCY)
source $top_dir/ports.tcl

# libraries and netlists
foreach lib $::env(INTEGRATION_LIBS) {
  read_liberty $lib
}
if {$mode eq "liberty"} {
  read_liberty $::env(INTEGRATION_BLOCK_LIBERTY)
} else {
  read_verilog $::env(INTEGRATION_BLOCK_NETLIST)
}
read_verilog $top_dir/top.v
link_design $top
if {$mode eq "flat"} {
  read_spef $::env(INTEGRATION_BLOCK_SPEF)
}

# The block's derates apply to the model as well, because its clock-to-output arcs carry
# none. Its setup and hold arcs do carry them, and a derate leaves such checks alone.
read_sdc $top_dir/top.sdc
set_propagated_clock [all_clocks]

# mean clock arrival at the block's own registers
if {$mode eq "flat"} {
  set total 0.0
  set count 0
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {![string match u_block/* [get_full_name $cell]] || [get_property $cell is_macro]} {
      continue
    }
    set total [expr {$total + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    incr count
  }
  if {$count == 0} {
    error "no register of u_block is clocked by core_clk"
  }
  set latency [expr {$total / $count}]
  set handle [open $latency_file w]
  puts $handle [format %.2f $latency]
  close $handle
  puts [format "mean arrival of core_clk at %d registers: %.2f ps" $count $latency]
} else {
  set handle [open $latency_file]
  set latency [string trim [read $handle]]
  close $handle
}

# The top's flops are clocked ideally at the block's mean arrival, moved by the neighbor's
# share of each path, so that the top's side of the boundary spends exactly its budget.
foreach flop $flops {
  lassign $flop instance port bit direction budget_max budget_min
  set clock_pin [get_pins $instance/CLK]
  if {$direction eq "input"} {
    set_clock_latency -max [expr {$latency + $budget_max}] $clock_pin
    set_clock_latency -min [expr {$latency + $budget_min}] $clock_pin
  } else {
    set_clock_latency -min [expr {$latency - $budget_max}] $clock_pin
    set_clock_latency -max [expr {$latency - $budget_min}] $clock_pin
  }
}

# worst slack of each flop's one path across the boundary; a port that a tie cell drives has none
set handle [open $::env(INTEGRATION_SLACKS) w]
puts $handle "flop,port,bit,direction,setup_ps,hold_ps"
foreach flop $flops {
  lassign $flop instance port bit direction
  set slacks {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set paths [find_timing_paths -from [get_pins $instance/CLK] -path_delay $side]
    } else {
      set paths [find_timing_paths -to [get_pins $instance/D] -path_delay $side]
    }
    if {[llength $paths]} {
      lappend slacks [format %.2f [get_property [lindex $paths 0] slack]]
    } else {
      lappend slacks none
    }
  }
  puts $handle [join [list $instance $port $bit $direction {*}$slacks] ,]
}
close $handle
puts "[llength $flops] boundary paths timed ($mode)"
