signoff-10: the run of record of release 1.3
============================================

``make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8`` in the development
build of commit 2cdd9a7 found the 1.3 synthesis, the base and the variant up to
date, held the base's final DEF to release 1.2's digest (PASS), and ran the
whole sign-off command and the project's own checks on the variant. The base
had been laid out again from commit 87a23e0 in that build in 12 min 33 s, and
the metal-only change, the GDS and the views took 11 min 11 s before the run.
The run took 57 minutes beside one DRC draw and ended **SIGNOFF PASS**: 31
checks passed, ``frozen`` on the base layers, pins, pin order and outline of
release 1.2 among them, with antenna, levels and record not applicable
(``runs/signoff-10-report.txt``). It renewed ``runs/signoff.csv``. Every own
check passed after it.

=============================  ==================  ==================
figure                         signoff-09 (1.2)    signoff-10 (1.3)
=============================  ==================  ==================
power at TT (mW)               38.57               38.58
setup, func, SS / TT / FF      +33.2 / +227.2 /    +33.2 / +226.9 /
(ps)                           +314.0              +314.0
hold, func, SS / TT / FF       +30.2 / +17.3 /     +29.2 / +17.3 /
(ps)                           +10.2               +10.2
setup, shift, SS (ns)          +4.84               +4.84
registers                      7,720               7,723
synthesized cells              50,549              53,140 (1)
placed cells, spares included  62,190              62,190
cell area (um2)                8,800.2             8,800.2
wire length (um)               525,501             526,106
IR drop, VDD / VSS             0.85% / 0.81%       0.85% / 0.81%
port skew, core / fabric, SS   12.1 / 9.5 ps       12.1 / 9.4 ps
clock slew at TT (ps)          35.0                35.0
core_clk mean arrival, SS      338.4               338.4
coverage, lines / branches     1,057 / 472 of 473  1,060 / 474 of 475
mutants, all / control         30 of 30, 19 of 20  30 of 30, 19 of 20
rtl points on random cycles    1,466 of 23,462     1,466 of 23,471
frozen: cells added, removed,  n/a                 0, 0, 0, 0; 53 nets
resized, moved; nets rerouted                      rerouted
=============================  ==================  ==================

(1) The synthesized netlist is the reference of the equivalence proof and is
not laid out; the layout keeps release 1.2's 50,549 cells with 20 spares in
use. Synthesis of the changed RTL came out 2,591 cells larger; where the
difference lies was not analyzed. The proof pairs every register of the
variant with one of that netlist (7,727 of 7,727 next states proved).

The worst setup path at SS is release 1.2's, in the interpolator
(``run_epoch[1]`` to ``stage_weight[2][17]``), and the hold figures at TT and
FF are unchanged; hold at SS moved by 1.0 ps. The new paths are in
``runs/eco-1.3.rst``: the longest, from the core copy to the detector, has
+155.7 ps at SS on the flow's extraction. Power rose by 1.6 uW, the three spare
flip-flops' clock pins now on their leaves. The frozen check counts 53 nets
routed again where the stage counts 52 touched; the one net between them was
not looked into.

The crossings check took the holding spare ``spare_00_sdff_0`` with its
qualified entry (1 crossing) beside the 421 of ``u_config_sync.hold``. Both
fault patches of release 1.3 failed the bench: ``offset_hold_dropped`` in
``test=startup`` with an offset strobe under the hold, and
``revision_restored`` with ID 0x5143_0103.

Own checks
----------

======================  ================================================================
check                   result
======================  ================================================================
base                    final DEF equals release 1.2's (sha256 97b3878d...)
layout                  all passed: utilization 53.92% at the start, SLVT 16.66%, band
                        density 47.7%, 0 of 2,346 slice registers outside their slice,
                        input buffers 1.2 to 1.6 um from their pins; 8 chains of 968 and
                        7 of 965, spread 0.31%, with the 3 spares in use counted
spares                  all passed: 20 in use, each driving its load and in its place;
                        the others tied and open; islands within the zones' reach, 17.36
                        um at most; over the unused spares 43.25 um (AOI22, south)
scan shift              placed netlist 8 chains of 965, final netlist 968 and 7 of 965,
                        every chain as expected
four-state after reset  14 control outputs never unknown, the 3 spare flip-flops known
                        after each reset, 0 faults
clock tree              core_clk registers 326.2 ps mean at SS (skew 27.4), SRAM pins
                        -1.3 to +26.6 ps from the mean, as in 1.2
integration             Liberty against flat within 0.62 ps at SS and 0.44 ps at FF
SRAM spacing            all passed at the four banks
gating netlist          passed on the final netlist
======================  ================================================================

The three DRC draws of the variant are in ``runs/drc-draws.rst``, "Release
1.3".
