# the placed design goes through the same checks as the routed one, except that it may
# have no wires and no chains yet
set ::env(CHECK_STAGE) placed
source [file join [file dirname [info script]] check_layout.tcl]
