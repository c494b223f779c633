signoff-11: the run of record of release 2.0
============================================

``make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8`` ran on commit 488a03d
in a build in which synthesis, the layout from the floorplan to the final
ECO, the GDS and the views of that commit were already up to date. It ended
**SIGNOFF PASS**: 30 checks passed, the period and power goals among them,
with frozen, antenna, levels and record not applicable
(``runs/signoff-11-report.txt``). The command took 71 minutes beside three
DRC draws and a partial sign-off run of the ECO trial, and renewed
``runs/signoff.csv``. Every own check passed after it (76 minutes in all).

Release 2.0 against release 1.3
-------------------------------

Times in ps unless named. Release 1.3's figures are those of signoff-10.

===================================  ======================  ======================
figure                               signoff-10 (1.3)        signoff-11 (2.0)
===================================  ======================  ======================
core_clk period                      941                     869
setup, func, SS / TT / FF            +33.2 / +226.9 /        +28.1 / +185.9 /
                                     +314.0                  +255.2
hold, func, SS / TT / FF             +29.2 / +17.3 / +10.2   +31.4 / +17.2 / +9.8
setup, shift, SS / TT / FF (ns)      +4.85 / +4.87 / +4.88   +4.84 / +4.87 / +4.88
hold, shift, SS / TT / FF            as func                 as func
power at TT on the workload          38.58 mW                42.20 mW (goal 44.4)
energy per cycle                     36.30 pJ                36.67 pJ
synthesized cells                    53,140 (1)              52,327
placed cells, spares and taps out    62,190                  65,524
cell area                            8,800.2 um2             9,207.9 um2
starting utilization                 53.92%                  54.36%
utilization after routing            58.11%                  59.16%
SLVT share of standard cells         16.66%                  20.63%
hold buffers                         5,299                   6,420
hold buffers on the 208 bank inputs  1,565                   1,610
core_clk register skew, SS / FF      27.4 / 26.2 (own)       18.9 / 12.3 (own),
                                                             26.1 sign-off
port register skew, SS               12.1 core, 9.4 fabric   8.9 core, 18.5 fabric
clock-pin slew at TT                 35.0                    23.6
SRAM clock pins from the register    -1.3 to +26.6           -1.7 to +42.3
mean, SS
static IR drop, VDD / VSS            0.85% / 0.81%           0.89% / 1.09%
wire length                          526,106 um              526,209 um
DRC judged markers                   0 in 81 windows         0 in 81 windows
coverage, lines / branches           1,060 / 474 of 475      1,077 / 474 of 475
mutants, all / control               30 of 30, 19 of 20      30 of 30, 19 of 20
testbench simulation                 34.6 s                  32.5 s
===================================  ======================  ======================

(1) The 1.3 synthesis was the equivalence reference of a metal-only change;
its layout kept release 1.2's 50,549 cells.

Energy per cycle is the power on the workload times the period. At TT the
power splits into 19.15 mW internal, 10.35 mW switching and 0.70 mW leakage of
the cells, and 16.70 mW in the four SRAMs, whose figure is an estimate from
their Liberty and the limits' fixed 3.0 mW a bank. The clock tree draws
4.82 mW.

Timing
------

The worst setup path at SS (+28.1 ps) runs from the synchronized core reset
(``u_reset_sync.u_sync.q``) to the configuration copy (``core_value[214]``),
across the die; the next are the correlator's lane products (``cos_q`` to
``im_cos``, +34.1 ps) and the interpolator's slot source (+34.8 ps). The
squarers, which failed at placement in the trial, are not among the worst
paths. The worst hold at FF, +9.8 ps against the 8 ps uncertainty, is the scan
input of ``u_status_sync.core_value_q[51]`` from its neighbour on the chain.
The core_clk port registers lie within 8.9 ps of the sign-off's mean arrival
at SS (limit 5% of 869 ps, 43.5 ps), and the fabric_clk ones within 18.5 ps
(limit 125 ps). The core_clk mean arrival at SS is 377.0 ps, 38.6 ps later
than in release 1.3 (``doc/integration.rst``, "Release 2.0 against release
1.3").

The register skew fell from 27.4 to 18.9 ps at SS by the project's measure
after the tree cells that lie inside a unit region joined its group
(``runs/skew-2.0.rst``). The sign-off measures 26.1 ps, which counts the
SRAMs and the clock gates' pins as well. The SRAM clock pins stay within the
55 ps limit at +42.3 ps, later than in release 1.3, because the banks' gates
now keep the places where the tree was balanced.

Own checks
----------

The layout check passed: outline 89.262 x 446.310 um, starting utilization
54.36% (limit 54 +/- 0.5%), band density 51.6%, SLVT 20.63%, every macro in
its slot and orientation, pins on their edges and in order, input buffers
1.2 to 1.6 um from their pins, signals on M2 to M7, 72 slices with 2,346
registers and none outside, and 8 scan chains of 973 and 974 flip-flops
(spread 0.10%). The spare check passed: 59 islands of 19 cells, every spare
unused and tied, 138.5 um2 (1.89% of the synthesized cells). The clock-tree
check, the SRAM spacing, the integration check (LEF and pin order equal to
release 1.3's, and the Liberty models within 0.61 ps at SS and 0.65 ps at FF
of flat timing on every port path), the shift simulation of the stitched and final netlists, the
four-state check after reset and the gating netlist check passed.

Not run
-------

The DRC deck checked the run's own draw of 81 of the 405 windows; the further
draws are in ``runs/drc-draws.rst``, "Release 2.0". Figures on paths through
the SRAMs are estimates, since their timing view is typical only.
