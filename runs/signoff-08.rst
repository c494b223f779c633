signoff-08: the run of record of release 1.1
============================================

``make signoff SIGNOFF_FLAGS="--record -j 8" THREADS=8`` on a clean checkout of
commit 5001f93 built the layout of the gated RTL from synthesis, the views, and
ran the whole sign-off command and the project's own checks. It took 79
minutes and ended **SIGNOFF PASS**, with 29 checks passed and lock, frozen,
antenna, levels and record not applicable (``runs/signoff-08-report.txt``).
The power goal of 41.0 mW passed at 38.752 mW, the rtl check passed with no
``[[retimed]]`` entry, and every own check passed, the gating netlist check on
the final netlist among them. The final DEF equals, byte for byte, the one
that the development build made from the same sources.

=============================  ==================  ==================
figure                         signoff-07 (1.0.1)  signoff-08 (1.1)
=============================  ==================  ==================
power at TT (mW)               49.2                38.8
setup, func, SS / TT / FF      +32.1 / +267.2 /    +31.4 / +259.8 /
(ps)                           +339.5              +326.9
hold, func, SS / TT / FF       +30.3 / +17.4 /     +29.4 / +17.1 /
(ps)                           +9.8                +10.0
setup, shift, SS (ns)          +4.84               +4.83
rtl points on random cycles    1,465 of 23,458     1,464 of 23,462
synthesized cells              50,810              50,549
cell area (um2)                8,719.1             8,707.9
wire length (um)               525,122             528,211
IR drop, VDD / VSS             1.35% / 1.33%       0.81% / 0.69%
clock slew at TT (ps)          41.2                29.0
core_clk mean arrival, SS      319.3               323.2
(sign-off, ps)
fabric_clk mean arrival, SS    211.7               268.2
(sign-off, ps)
port skew, core_clk SS /       5.5 / 13.0          8.3 / 10.3
fabric_clk FF (ps)
SLVT share                     17.41%              17.33%
band density                   47.6%               47.0%
utilization, start / routed    53.62% / 57.90%     53.57% / 57.87%
coverage, lines / branches     1,058 / 475 of      1,057 of 1,057 /
                               all                 472 of 473
mutants, all / control         30 of 30 /          30 of 30 /
                               19 of 20            19 of 20
DRC, judged markers            0 in 81 windows     0 in 81 windows
Liberty against flat, SS / FF  0.61 / 0.47         0.62 / 0.48
(ps)
=============================  ==================  ==================

The worst setup path at SS runs inside correlator lane 1, from ``cos_q[1]`` to
``im_cos[17]``, and stays above +20 ps. The worst hold at
FF is in the interpolator's pipeline (``stage_positions``), +10.0 ps.

Each SRAM is now clocked through its bank's gate, which the tree step moves
beside the SRAM's clock pin with a buffer of its own. The SRAM pins arrive 83
to 115 ps after the register mean at SS (47 to 70 ps at FF), against 39 to 53 ps
before, so the hold repair again gives the SRAM inputs their margin; the count
of hold buffers stayed close (5,720 against 5,864). The fabric_clk tree has one
level more than before, and its mean arrival is 49 ps later at SS by the
project's own measure. The port budgets count from the mean, so this moves the
budgets of the views, not the slack; the fabric_clk port registers stay within
13.8 ps of the mean.

The one branch that coverage no longer reaches is the configuration copy's
hold branch (``rtl/config_sync.sv``, line 83). The copy is clocked only when it
resets or loads, so the branch in which it keeps its value is never entered;
it stays in the RTL so that the crossing stays qualified at the data pin.

The DRC deck ran on 81 of the 405 windows; the draws are in
``runs/drc-draws.rst``.
