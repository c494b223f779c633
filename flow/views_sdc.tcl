lassign $argv source_sdc mode corner work_dir output

proc read_arrivals {file} {
  set arrivals {}
  set handle [open $file]
  foreach line [split [string trim [read $handle]] \n] {
    lassign $line mode clock mean
    dict set arrivals $mode $clock $mean
  }
  close $handle

  return $arrivals
}

# the budgets count from the sign-off's functional arrivals in either mode, and the flow's own
# stand beside them
set arrivals {}
set own {}
foreach view_corner {ss ff} {
  dict set arrivals $view_corner [read_arrivals $work_dir/signoff_arrival_$view_corner.txt]
  dict set own $view_corner [read_arrivals $work_dir/arrival_$view_corner.txt]
}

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
    lappend out "# port budgets count from the mean clock arrival at the registers of the routed block,"
    lappend out "# as the sign-off measures it in functional mode on its own extraction (own: the flow's"
    lappend out "# extraction, mode $mode)"
    lappend out "# mean arrival in ps:"
    lappend out [format "#   %-10s  %8s  %8s  %8s  %8s" clock "ss" "ss own" "ff" "ff own"]
    foreach clock [dict keys [dict get $arrivals $corner func]] {
      lappend out [format "#   %-10s  %8.1f  %8.1f  %8.1f  %8.1f" $clock \
        [dict get $arrivals ss func $clock] [dict get $own ss $mode $clock] \
        [dict get $arrivals ff func $clock] [dict get $own ff $mode $clock]]
    }
    lappend out "# this file uses the $corner arrivals of the sign-off"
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
    set mean [dict get $arrivals $corner func $clock]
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
