set lanes $::env(MUTANT_LANES)
set unit_files {rtl/clock_gate.sv rtl/twiddle_rom.sv rtl/correlator_lane.sv rtl/profile_correlator.sv rtl/echo_detector.sv}
set gate_files {}
foreach file $unit_files {
  lappend gate_files $::env(MUTANT_COPY)/[file tail $file]
}

# both pairs in one read, the copy with its modules renamed
yosys read_slang -G LANES=$lanes --top correlator_pair --top correlator_pair_mutant \
    scripts/mutant_clock_gate.v {*}$unit_files scripts/mutant_pair.sv {*}$gate_files $::env(MUTANT_COPY)/mutant_pair.sv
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

# miter from a start of zeros, every input free in every cycle
yosys miter -equiv -flatten -make_assert correlator_pair correlator_pair_mutant miter
yosys hierarchy -top miter
yosys opt -fast
yosys techmap
yosys opt -fast
yosys dffunmap
yosys setundef -zero
yosys setundef -zero -init
yosys aigmap
yosys opt_clean
yosys stat
yosys write_aiger -zinit -map $::env(MUTANT_AIGER).map $::env(MUTANT_AIGER)
