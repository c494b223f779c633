signoff-07: the run of record of release 1.0.1
==============================================

``make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8`` on a clean checkout of
commit 6591734 built the layout from synthesis with the register list
(``runs/rtl-names.rst``), the views with the sign-off's clock arrival, and ran
the whole sign-off command and the project's own checks. It took about 80 minutes and
ended **SIGNOFF PASS**, with 29 checks passed and lock, frozen, antenna,
levels and record not applicable (``runs/signoff-07-report.txt``). The rtl
check passed with no ``[[retimed]]`` entry, and every own check passed.

The final DEF equals, byte for byte, the one that the same commit's flow had
built in the development build, so the flow repeats exactly.

=============================  ================  ================
figure                         signoff-06        signoff-07
=============================  ================  ================
setup, func, SS / TT / FF      +48.0 / +249.5 /  +32.1 / +267.2 /
(ps)                           +310.1            +339.5
hold, func, SS / TT / FF       +29.2 / +17.2 /   +30.3 / +17.4 /
(ps)                           +10.0             +9.8
setup, shift, SS (ns)          +4.83             +4.84
rtl points on random cycles    failed (798 bits  1,465 of 23,458
                               unpaired)
synthesized cells              51,875            50,810
cell area (um2)                8,832.6           8,719.1
wire length (um)               522,448           525,122
power at TT (mW)               49.3              49.2
IR drop, VDD / VSS             1.34% / 1.37%     1.35% / 1.33%
clock slew at TT (ps)          39.9              41.2
core_clk mean arrival, SS      284.7             319.3
(sign-off, ps)
port skew, core_clk SS /       10.9 / 22.3       5.5 / 13.0
fabric_clk FF (ps)
SLVT share                     19.86%            17.41%
band density                   51.3%             47.6%
DRC, judged markers            0 in 81 windows   0 in 81 windows
Liberty against flat, SS / FF  0.62 / 0.39       0.61 / 0.47
(ps)
=============================  ================  ================

The clock tree is about 30 ps later than in signoff-06 at SS. The tree builder
placed 347 buffers on core_clk (343 before) and 67 on fabric_clk (53 before),
and the register skew fell from 31.4 to 23.7 ps at SS. The port budgets count
from the mean arrival, so the later tree moves the budgets of the SDC views and
of the Liberty models, not the slack.

The DRC deck ran on the same share of windows as before (81 of 405); the
windows not drawn remain unchecked (``runs/drc-draws.rst``).
