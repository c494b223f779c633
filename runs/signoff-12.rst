signoff-12: the run of record of release 2.1
============================================

``make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8`` ran on commit 5eb7873
in an empty build folder, so synthesis (eight seeds, seed 6 kept), the layout
from the floorplan to the final ECO, the GDS and the views were built from the
sources. It ended **SIGNOFF PASS**: 30 checks passed, the period and power
goals among them, with frozen, antenna, levels and record not applicable
(``runs/signoff-12-report.txt``). The whole make took 49 minutes, and every
own check passed after the command. The final DEF equals that of route-2.1
byte for byte (md5 b4ac775b...), built earlier in another folder. The run
renewed ``runs/signoff.csv``.

Release 2.1 against release 2.0
-------------------------------

Times in ps unless named. Release 2.0's figures are those of signoff-11.

===================================  ======================  ======================
figure                               signoff-11 (2.0)        signoff-12 (2.1)
===================================  ======================  ======================
core_clk period                      869                     869
setup, func, SS / TT / FF            +28.1 / +185.9 /        +33.9 / +207.6 /
                                     +255.2                  +267.3
hold, func, SS / TT / FF             +31.4 / +17.2 / +9.8    +30.1 / +16.2 / +9.4
setup, shift, SS / TT / FF (ns)      +4.84 / +4.87 / +4.88   +4.84 / +4.86 / +4.88
power at TT on the workload          42.20 mW                42.28 mW (goal 44.4)
energy per cycle                     36.67 pJ                36.74 pJ
synthesized cells                    52,327                  52,549
placed cells, taps and fill out      65,524                  64,442
cell area                            9,207.9 um2             9,049.8 um2
starting utilization                 54.36%                  54.41%
utilization after routing            59.16%                  58.75%
SLVT share of standard cells         20.63%                  26.83%
hold buffers on the 208 bank inputs  1,610                   1,545
core_clk register skew, SS / FF      18.9 / 12.3 (own),      18.2 / 13.5 (own),
                                     26.1 sign-off           29.1 sign-off
port register skew, SS               8.9 core, 18.5 fabric   3.1 core, 13.5 fabric
clock-pin slew at TT                 23.6                    24.3
mean arrival at the registers, SS    377.0 core, 204.8       313.2 core, 268.8
(sign-off)                           fabric                  fabric
SRAM clock pins from the register    -1.7 to +42.3           +4.5 to +26.9
mean, SS
static IR drop, VDD / VSS            0.89% / 1.09%           1.05% / 1.04%
wire length                          526,209 um              541,894 um
DRC judged markers                   0 in 81 windows         0 in 81 windows
coverage, lines / branches           1,077 / 474 of 475      1,102 / 488 of 489
mutants, all / control               30 of 30, 19 of 20      30 of 30, 19 of 20
testbench simulation                 32.5 s                  18.8 s (1)
===================================  ======================  ======================

(1) On another machine than signoff-11's, so the two times are not
comparable.

At TT the power splits into 19.19 mW internal, 10.34 mW switching and 0.74 mW
leakage of the cells, and 16.70 mW in the four SRAMs, whose figure is an
estimate from their Liberty and the limits' fixed 3.0 mW a bank. The clock
tree draws 4.70 mW. The energy per cycle is the power times the period.

Timing
------

The worst setup path at SS (+33.9 ps) runs from the interpolator's run epoch
(``run_epoch[0]``) to an epoch weight (``stage_weight[2][26]``). The release
2.0 path from the synchronized core reset to the configuration copy is no
longer the worst. The worst hold at FF, +9.4 ps against the 8 ps uncertainty,
is a scan input in the correlator's lane 0 from lane 1's ``sin_q``. The
core_clk port registers lie within 3.1 ps of the sign-off's mean arrival at SS
(limit 43.5 ps), and the fabric_clk ones within 13.5 ps (limit 125 ps).

The tree came out differently from release 2.0's. The sign-off's mean core_clk
arrival at SS fell from 377.0 to 313.2 ps and fabric_clk's rose from 204.8 to
268.8 ps, so the SDC views carry new arrivals and the top must balance its
trees to them (``doc/integration.rst``). The own clock-tree check counts 435
core_clk buffers and ten gates, and 60 fabric_clk buffers and the register
gate.

Function
--------

The bench passed all twelve runs. The two faults are put back by the patches
``tests/faults/epoch_turn_from_carrier0.patch`` and
``tests/faults/reset_forgets_offset.patch``, and the ``faults`` check found the
bench failing on each:

* the epoch turn from carrier 0, in ``test=offset``: "estimate of channel 0
  carrier 1 (accepted at 658233) is (2588, 1777), expected (2589, 1776)";
* the reset that forgets the offset, in ``test=core_reset``: "CH2_STATUS is
  0x00000000, expected 0x00100000".

The mutant run drew the same survivor as in release 2.0, ``run_done`` stuck
at 1 for lane 0's ``run_re`` (now number 102). Coverage misses the same
branch, the configuration copy's hold branch (``rtl/config_sync.sv`` line 97).

Own checks
----------

The layout check passed: outline 89.262 x 446.310 um, starting utilization
54.41% (limit 54 +/- 0.5%), band density 50.2%, SLVT 26.83%, every macro in
its slot and orientation, pins on their edges and in order, input buffers 1.2
to 1.6 um from their pins, signals on M2 to M7, 72 slices with 2,346
registers and none outside, and 8 scan chains of 974 flip-flops (spread 0%).
The spare check passed: 59 islands, every spare unused and tied, the farthest
logic cell 17.43 um from an island (south, limit 20 um). The clock-tree check,
the SRAM spacing, the integration check (LEF and pin order equal to release
1.3's, and the Liberty models within 0.63 ps at SS and 0.50 ps at FF of flat
timing on every port path), the shift simulation of the stitched and final
netlists, the four-state check after reset and the gating netlist check
passed.

Not run
-------

The DRC deck checked the run's own draw of 81 of the 405 windows; three
further draws on this layout are in ``runs/drc-draws.rst``, "Release 2.1".
Figures on paths through the SRAMs are estimates, since their timing view is
typical only.
