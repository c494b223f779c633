set lanes $::env(MUTANT_LANES)
set copy $::env(MUTANT_COPY)
set output $::env(MUTANT_OUTPUT)
set unit_files {rtl/clock_gate.sv rtl/twiddle_rom.sv rtl/correlator_lane.sv rtl/profile_correlator.sv rtl/echo_detector.sv}
set gate_files {}
foreach file $unit_files {
  lappend gate_files $copy/[file tail $file]
}

# the miter, with the mutant's invariants where it has them
set invariants {}
set defines {}
if {$::env(MUTANT_INVARIANTS) ne ""} {
  set invariants $::env(MUTANT_INVARIANTS)
  set defines {-D MUTANT_INVARIANTS}
}
yosys read_slang -G LANES=$lanes {*}$defines --top mutant_induction scripts/mutant_clock_gate.v \
    {*}$unit_files scripts/mutant_pair.sv {*}$gate_files $copy/mutant_pair.sv scripts/mutant_induction.sv {*}$invariants
yosys proc

# lane and detector clock gates as clock enables, on the 16 registers of each lane and the
# 72 of the detector state in both copies; the memories are mapped first, because the
# detector keeps its channel tables on the gated clock
yosys memory -nomap
yosys memory_map
yosys opt_clean
yosys select -set gated {*}{w:*.u_lane.clk w:*u_detector.state_clk %u %co1:+[CLK] t:$dff t:$dffe %u %i}
yosys select -assert-count [expr {2 * (16 * $lanes + 72)}] @gated
yosys techmap -max_iter 1 -map scripts/mutant_clock_enable.v @gated
yosys opt_clean

# start of zeros
yosys setundef -zero -init

# twin registers merged, each with its check
yosys write_json $output.json
set differs {}
if {$::env(MUTANT_DIFFERS) ne ""} {
  set differs [list --differs $::env(MUTANT_DIFFERS)]
}
puts [exec python3 scripts/mutant_registers.py --design $output.json --top mutant_induction {*}$differs --output $output.pairs]
yosys cd mutant_induction
yosys script $output.pairs
yosys cd ..
yosys techmap -map scripts/mutant_equiv.v t:\$equiv
yosys opt
yosys stat
yosys write_rtlil $output
