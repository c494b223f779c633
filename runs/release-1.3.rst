release-1.3: the release run
============================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran on a clean
checkout of commit f56d059, the release commit, in an empty build folder on a
machine with no earlier build. It synthesized the 1.3 RTL and laid out the base
of release 1.2 from its commit (87a23e0) side by side, held the base's final
DEF to 1.2's digest (PASS), made the metal-only change, the GDS and the views,
and ran the whole sign-off command with the release bars and the project's own
checks. It took 78 minutes, with nothing else running, and ended **SIGNOFF
PASS**: 31 checks passed, ``frozen`` on the base layers, pins, pin order and
outline of release 1.2, ``faults`` (8 of 8), ``rebuilt`` (8 of 8), ``record``
(18 of 18) and the power goal among them, with lock, antenna and levels not
applicable. Every own check passed after it, and the make ended with exit 0.
The lines are in ``release-1.3-report.txt``.

What it gave
------------

The final DEF is the one of the run of record signoff-10 and of the failed
release run below (md5 6298ad1f...), and every view that the run built is
byte-equal to the committed ``views/``. The record check compared the run's
main figures with ``runs/signoff.csv`` of signoff-10 and passed 18 of 18; the
command's figures equal signoff-10's:

=============================  ====================================
figure                         release run of 1.3
=============================  ====================================
setup, func, SS / TT / FF      +33.2 / +226.9 / +314.0 ps
hold, func, SS / TT / FF       +29.2 / +17.3 / +10.2 ps
setup, shift, SS / TT / FF     +4.845 / +4.869 / +4.883 ns
hold, shift, SS / TT / FF      +29.2 / +17.3 / +10.2 ps
power at TT                    38.576 mW (goal at most 41.0)
IR drop                        0.85% VDD, 0.81% VSS
port skew at SS                core_clk 12.1 ps, fabric_clk 9.4 ps
clock slew at TT               35.0 ps
core_clk mean arrival, SS      338.4 ps
synthesized cells, registers   53,140; 7,723
frozen                         0 cells added, removed, resized or
                               moved; 53 nets rerouted
coverage                       1,060 of 1,060 lines, 474 of 475
                               branches
mutants                        30 of 30, 19 of 20 in control
                               (survivor 101)
rtl                            7 of 7 items, 1,466 of 23,471 compare
                               points on random cycles
bench                          16 of 16 items, 34.6 s of simulation
DRC                            0 judged markers in the run's 81 of
                               405 windows
=============================  ====================================

TNS is 0 in every mode and corner. The own checks gave the figures of
signoff-10 (``runs/signoff-10.rst``, "Own checks"): the base's digest, the
layout check with 8 chains of 968 and 965 (spread 0.31%) and the 3 spares in
use counted, the spare check with 20 spares in use and the others tied and
open, the shift simulation on the placed and the final netlist, the four-state
check with the 3 spare flip-flops known after each reset, the clock tree
(core_clk register skew 27.4 ps at SS, SRAM pins -1.3 to +26.6 ps from the
mean), the integration check within 0.62 ps at SS and 0.44 ps at FF, the SRAM
spacing check and the gating netlist check.

The failed run on c7fe1b2
-------------------------

The first release run of 1.3, on a clean checkout of commit c7fe1b2, took
73 minutes and ended **SIGNOFF FAIL**: 30 checks passed, and ``faults`` failed
with 3 of 8 items. Of the own checks, the layout check and the spare check
failed. Its excerpt is in the history of ``release-1.3-report.txt`` at commit
723495c.

All of these failures had one cause, in the make files and not in the
layout. The layout and spare checks take the spares in use from the list that
the metal-only change writes (``build/place/spares_used.txt``), through the
variable ``SPARE_USED_LIST``, which ``scripts/checks.mk`` set with ``?=`` from a
``$(wildcard)`` and exported. In a clean checkout, the top make of ``make
signoff`` starts before the change has written the list, so its lookup found
nothing, and it passed the variable down as an empty value to every make and
to the sign-off command that it started. A make that inherits the variable keeps
the inherited value under ``?=``. So the own checks after the run, and the
copies in which the faults check plants its layout faults, ran with no spare in
use: the layout check counted chain 0 as 164 flip-flops long (the walk stops
at the first spare flip-flop, which it does not take for a scan flip-flop), and
the spare check found the 20 spares in use connected. The faults check then
refused its five layout faults, because their command failed without the
fault. The run of record signoff-10 did not meet this, because its build
already held the list when its top make started.

The list is now set with ``:=``, so each make looks it up anew (commit
2c594e0). On the build of that run, with the fix, ``make -k own-checks``
passed every own check, and ``signoff run --only faults``, started with
``SPARE_USED_LIST`` set empty in its environment as the top make had left it,
passed 8 of 8 items. The release run above, on a commit that holds the fix,
met the same case from a clean checkout and passed.

An earlier attempt on commit 5db458f was stopped after 12 minutes, when ``make
own-check-cases`` on the development build found a shell syntax error in the
base digest's damaged case, and found that the placed-base checks read the
variant's spare list; both were fixed in c7fe1b2.

What the release run does not cover is written in the README, "Status": the
DRC windows never drawn, the reach over the unused spares, the base's need of
the repository's history, and the other open items.
