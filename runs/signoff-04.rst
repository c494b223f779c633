signoff-04: the whole run of record
===================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean checkout of
commit b0c3073: synthesis and the layout of the frozen RTL with the detector
fix (route-03), the whole sign-off command, which wrote ``runs/signoff.csv``,
and the project's own checks. It took 57 min. The verdict was SIGNOFF OPEN:
26 checks passed, drc is open under its pending row, and lock, frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (the lock is
compared only beside the project's lock folder, and record only wrote the
file). The lines are in ``signoff-04-report.txt``.

=========================  ==========  ==========  ==========
slack (ps)                 SS          TT          FF
=========================  ==========  ==========  ==========
setup, functional          +34.8       +241.7      +313.6
hold, functional           +26.1       +17.7       +10.1
setup, shift               +4,832      +4,860      +4,876
hold, shift                +26.1       +17.7       +10.1
=========================  ==========  ==========  ==========

No endpoint has negative slack, so TNS is 0 in every mode and corner. The
worst setup path at SS runs through the correlator's shared squarer
(``operand_re`` to ``square_re``), the worst hold at FF into a scan input.

=============================  ==================================
figure                         value
=============================  ==================================
synthesized cells              51,875 (7,720 registers)
die, core                      39,839 um2, 38,686 um2
standard-cell area             8,805 um2 placed, 58.12% with macros
wire length                    524,064 um, 0 router markers
clock-pin slew at TT           40.6 ps (limit 60)
IR drop                        1.41% VDD, 1.25% VSS (limit 2%)
power at TT, workload          49.1 mW, 24.1 of it in the SRAMs
DRC                            30 markers, all M4.S.2 at SRAM pins
coverage                       100% of 1,058 lines, 475 branches
mutants                        30 of 30, 19 of 20 in control
=============================  ==================================

The project's own checks after the command all passed. The layout check on
the routed database found SLVT at 17.7% of 62,463 standard cells, the band at
50.9% without fill, the die at 5.0000, 53.89% starting utilization, every pin
on its edge and in order, the banks in place and orientation, no signal wire
above M7, no supply shape off M1, M2, M8 and M9 but the via stacks, eight
chains of 965, and none of 2,346 slice registers outside its slice. The shift
simulation passed on all eight chains of the stitched and of the final
netlist, and the four-state simulation saw no unknown value on the 14 control
outputs in 13,868 core cycles after the resets. Each check's cases, the
damaged copies on which it must fail, are in ``own-check-cases.txt``.

The DRC figure is a sample: the deck ran on 81 of the die's 405 windows, and
39,599 further markers lie in rules that stock blocks break too, which the
command does not judge.
