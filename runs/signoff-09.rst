signoff-09: the run of record of release 1.2
============================================

``make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8`` on a clean checkout of
commit 571316c built the layout with the spare islands, the bank gates fed
from higher in the clock tree and the input buffers beside their pins, wrote
the views, and ran the whole sign-off command and the project's own checks. It
took 91 minutes beside other runs and ended **SIGNOFF FAIL**, with 28 checks
passed and one failed: ``rebuilt``, because the committed views were still
those of release 1.1. The new views were committed after the run (commit
1b3af3d), and the release run holds them (``runs/release-1.2.rst``). Lock,
frozen, antenna, levels and record were not applicable
(``runs/signoff-09-report.txt``).

Of the own checks, every one passed except the gating netlist check on the
final netlist, which failed on the 118 spare flip-flops: their clock pins are
on their island's tie cell, which the check did not read as a driver. The
check now counts spare flip-flops on a tie apart and fails any other register
so clocked (commit 080a3bb, with a broken version that must fail it). Run on
the same final netlist, it passed: 11 clock gates, 7,725 clocked cells and 118
spare flip-flops tied. The final DEF equals, byte for byte, the one that the
development build of the same commit made.

=============================  ==================  ==================
figure                         signoff-08 (1.1)    signoff-09 (1.2)
=============================  ==================  ==================
power at TT (mW)               38.75               38.57
setup, func, SS / TT / FF      +31.4 / +259.8 /    +33.2 / +227.2 /
(ps)                           +326.9              +314.0
hold, func, SS / TT / FF       +29.4 / +17.1 /     +30.2 / +17.3 /
(ps)                           +10.0               +10.2
setup, shift, SS (ns)          +4.83               +4.84
rtl points on random cycles    1,464 of 23,462     1,466 of 23,462
synthesized cells              50,549              50,549
placed cells, spares included  61,435              62,190
cell area (um2)                8,707.9             8,800.2
wire length (um)               528,211             525,501
IR drop, VDD / VSS             0.81% / 0.69%       0.85% / 0.81%
clock slew at TT (ps)          29.0                35.0
core_clk mean arrival, SS      323.2               338.4
(sign-off, ps)
fabric_clk mean arrival, SS    268.2               281.2
(sign-off, ps)
port skew, core_clk / fabric   8.3 / 13.8          12.1 / 9.5
_clk, SS (ps)
SRAM clock pins after the      +83 to +115         -1.3 to +26.6
register mean, SS (ps)
hold buffers on the SRAM       2,453, 232.9 um2    1,565, 141.3 um2
inputs
hold buffers in the block      5,720               5,299
south input buffers from       11.3 to 13.4        1.2 to 1.6
their pins (um)
SLVT share                     17.33%              16.66%
band density                   47.0%               47.7%
utilization, start / routed    53.57% / 57.87%     53.92% / 58.11%
coverage, lines / branches     1,057 of 1,057 /    1,057 of 1,057 /
                               472 of 473          472 of 473
mutants, all / control         30 of 30 /          30 of 30 /
                               19 of 20            19 of 20
DRC, judged markers            0 in 81 windows     0 in 81 windows
Liberty against flat, SS / FF  0.62 / 0.48         0.62 / 0.45
(ps)
=============================  ==================  ==================

The SRAM figures of signoff-08 come from the same measurement (``make
clock-tree``) run on the release 1.1 build; there it fails its new limit of
55 ps, which is the bad input that the limit was seen to fail on. The SRAM
pins now arrive within 27 ps of the register mean at SS, and the hold buffers
on the 208 bank inputs fell by 888, which takes 91.6 um2 off the hold repair.

The worst setup path at SS runs inside the interpolator, from
``run_epoch[1]`` to ``stage_weight[2][17]``, and stays above +20 ps. The worst
hold at FF is a scan path of the interpolator's pipeline
(``stage_weight[5][9]`` to ``stage_weight[5][10]``), +10.2 ps.

The register mean of core_clk is 15 ps later at SS than in 1.1 by both
measures (326.2 ps by the project's own, 338.4 ps by the sign-off's), and the
skew among the core_clk registers rose from 21.9 to 27.4 ps. The tree was
built again around the islands and the placed input buffers, and the bank
gates' buffers now load nets near the root. The port budgets count from the
mean, so the views move with it, and the core_clk port registers stay between
13.4 ps before and 9.5 ps after the mean (own measure), inside 5% of the
period.

The spare check passed on the routed database: 59 islands of 19 cells, each
with every kind, none moved, resized or renamed, every input on its own
island's tie, no output connected, no spare on a chain or a clock, and every
logic cell within its zone's reach (largest 17.36 um in the south channel,
13.85 um in the band and 12.07 um among the correlator slices). The 1,121 spare
and tie cells draw 1.28 uW, all leakage, in the sign-off's power per
instance. The sign-off's structure check took the tied spares with no entry.

The DRC deck ran on 81 of the 405 windows; the draws are in
``runs/drc-draws.rst``.
