lassign $argv netlist pin_order sdc_file out_dir flop_cell

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# block ports, from the declarations ahead of the first wire or cell
set block ""
set ports [dict create]
set handle [open $netlist]
while {[gets $handle line] >= 0} {
  if {$block eq ""} {
    regexp {^\s*module\s+(\w+)} $line -> block
  } elseif {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set ports $name [list $direction {} 1]
    } else {
      dict set ports $name [list $direction $lsb [expr {$msb - $lsb + 1}]]
    }
  } elseif {[regexp {^\s*(wire|[A-Za-z]\w*\s+\S+\s*\()} $line]} {
    break
  }
}
close $handle
if {$block eq "" || ![dict size $ports]} {
  error "$netlist: no module header"
}

# east and west ports
set handle [open $pin_order]
set header [split [gets $handle] ,]
set edge_column [lsearch $header edge]
set name_column [lsearch -regexp $header {^(name|port)$}]
if {$edge_column < 0 || $name_column < 0} {
  error "$pin_order: no edge or name column"
}
set edge_ports {}
while {[gets $handle line] >= 0} {
  set fields [split $line ,]
  if {[lindex $fields $edge_column] ni {east west}} {
    continue
  }
  set port [regsub {\[\d+\]$} [lindex $fields $name_column] ""]
  if {![dict exists $ports $port]} {
    error "$pin_order lists $port, which $block lacks"
  }
  if {$port ni $edge_ports} {
    lappend edge_ports $port
  }
}
close $handle

# The block's constraints run in a safe interpreter with stubs, so that the port budgets are
# read from them and the clocks, case values and derates are copied out for the top.
set reader [interp create -safe]
set copied {}
interp alias $reader copy {} apply {{words} {
  global copied
  lappend copied [join $words]
}}
interp alias $reader record {} apply {{kind arguments} {
  global delays
  set sides {-max -min}
  set positional {}
  while {[llength $arguments]} {
    set arguments [lassign $arguments word]
    switch -glob -- $word {
      -max - -min { set sides [list $word] }
      -clock - -reference_pin { set arguments [lrange $arguments 1 end] }
      -* {}
      default { lappend positional $word }
    }
  }
  lassign $positional delay objects
  regexp {^\[get_ports \{(.*)\}\]$} $objects -> objects
  foreach object $objects {
    foreach side $sides {
      dict set delays $kind $object $side $delay
    }
  }
}}
$reader eval {
  proc get_ports {args} { return "\[get_ports {[join $args]}\]" }
  proc get_clocks {args} { return "\[get_clocks {[join $args]}\]" }
  proc get_lib_cells {args} { return "\[get_lib_cells {[join $args]}\]" }
  proc at_mean_arrival {clock} { return [list -clock $clock] }
  proc set_input_delay {args} { record input $args }
  proc set_output_delay {args} { record output $args }
  foreach command {create_clock set_clock_uncertainty set_case_analysis set_timing_derate} {
    proc $command {args} "copy \[linsert \$args 0 $command\]"
  }
  proc unknown {args} { return {} }
}
set delays [dict create input {} output {}]
$reader eval [read_file $sdc_file]
interp delete $reader

# flops and their port budgets
set flops {}
foreach port $edge_ports {
  lassign [dict get $ports $port] direction lsb width
  if {![dict exists $delays $direction $port -max] || ![dict exists $delays $direction $port -min]} {
    error "$sdc_file gives $port no $direction delay"
  }
  set budget_max [dict get $delays $direction $port -max]
  set budget_min [dict get $delays $direction $port -min]
  set role [expr {$direction eq "input" ? "launch" : "capture"}]
  for {set i 0} {$i < $width} {incr i} {
    set bit [expr {$lsb eq "" ? "" : $lsb + $i}]
    set label [expr {$bit eq "" ? $port : "${port}_$bit"}]
    lappend flops [list ${role}_$label $port $bit $direction $budget_max $budget_min]
  }
}

# stand-in top
file mkdir $out_dir
set handle [open $out_dir/top.v w]
set outer [list stimulus]
dict for {name entry} $ports {
  if {$name ni $edge_ports} {
    lappend outer $name
  }
}
puts $handle "module ${block}_top ([join $outer {, }]);"
puts $handle "  input stimulus;"
dict for {name entry} $ports {
  lassign $entry direction lsb width
  set range [expr {$lsb eq "" ? "" : "\[[expr {$lsb + $width - 1}]:$lsb\] "}]
  puts $handle "  [expr {$name in $edge_ports ? "wire" : $direction}] $range$name;"
}
puts $handle ""
foreach flop $flops {
  lassign $flop instance port bit direction
  set net [expr {$bit eq "" ? $port : "$port\[$bit\]"}]
  if {$direction eq "input"} {
    puts $handle "  $flop_cell $instance (.CLK(core_clk), .D(stimulus), .QN($net));"
  } else {
    puts $handle "  $flop_cell $instance (.CLK(core_clk), .D($net), .QN());"
  }
}
puts $handle ""
set connections [lmap name [dict keys $ports] { format ".%s(%s)" $name $name }]
puts $handle "  $block u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

set handle [open $out_dir/top.sdc w]
puts $handle [join $copied \n]
close $handle

set handle [open $out_dir/flops.csv w]
puts $handle "flop,port,bit,direction"
foreach flop $flops {
  puts $handle [join [lrange $flop 0 3] ,]
}
close $handle

set handle [open $out_dir/ports.tcl w]
puts $handle "set top ${block}_top"
puts $handle "set flops {"
foreach flop $flops {
  puts $handle "  [list $flop]"
}
puts $handle "}"
close $handle
puts "$block: [llength $edge_ports] east and west ports, [llength $flops] flops in ${block}_top"
