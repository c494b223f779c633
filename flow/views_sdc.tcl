lassign $argv source_sdc mode corner work_dir output

proc read_arrivals {work_dir corner} {
  set arrivals {}
  set handle [open $work_dir/arrival_$corner.txt]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line mode clock mean
    dict set arrivals $mode $clock $mean
  }
  close $handle

  return $arrivals
}

set arrivals [dict create ss [read_arrivals $work_dir ss] ff [read_arrivals $work_dir ff]]

set handle [open $source_sdc]
set lines [split [string trimright [read $handle]] \n]
close $handle

set clock_of {}
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]} $line -> name clock]} {
    dict set clock_of $name $clock
  }
}

set out {}
foreach line $lines {
  # the sourced arrival procedure and its comment give way to the measured arrivals
  if {[regexp {^\s*source\s} $line]} {
    while {[llength $out] > 0 && [string match "#*" [lindex $out end]]} {
      set out [lrange $out 0 end-1]
    }
    lappend out "# port budgets count from the mean clock arrival at the registers of the routed block"
    lappend out "# mean arrival in ps, mode $mode:"
    foreach clock [dict keys [dict get $arrivals $corner $mode]] {
      lappend out [format "#   %-10s  ss %6.1f  ff %6.1f" $clock \
        [dict get $arrivals ss $mode $clock] [dict get $arrivals ff $mode $clock]]
    }
    lappend out "# this file uses the $corner arrivals"
    continue
  }
  if {[regexp {^\s*set\s+\w+\s+\[at_mean_arrival} $line]} {
    continue
  }
  # the neighbor launches an input and captures an output at the mean arrival, so the
  # mean adds to an input's delay and comes off an output's
  if {[regexp {^(set_(input|output)_delay)\s+\{\*\}\$(\w+)\s+(-max|-min)\s+(\S+)\s+(.*)$} $line \
      -> command direction name side budget targets]} {
    set clock [dict get $clock_of $name]
    set mean [dict get $arrivals $corner $mode $clock]
    set sign [expr {$direction eq "input" ? "+" : "-"}]
    set line "$command -clock $clock $side \[expr {$budget $sign $mean}\] $targets"
  }
  lappend out $line
}

set text [join $out \n]
foreach pattern {at_mean_arrival mean_clock_arrival /opt/ {\{\*\}\$} {(?n)^\s*source\s}} {
  if {[regexp -- $pattern $text]} {
    error "$output would still match '$pattern'"
  }
}

set handle [open $output w]
puts $handle $text
close $handle
