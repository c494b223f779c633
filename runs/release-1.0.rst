release-1.0: the release run
============================

``make signoff SIGNOFF_FLAGS="--release -j 8"`` ran once on a clean checkout of
commit 4bdcfc7, the release commit: synthesis, the layout, the GDS, the views,
the whole sign-off command with the release bars, and the project's own
checks. It took 69 min. The verdict was **SIGNOFF PASS**, with 30 checks passed
and lock, frozen, antenna and levels not applicable, and every own check passed
after it. The lines are in ``release-1.0-report.txt``.

The record check compared the run's main figures with ``runs/signoff.csv`` of
signoff-06 and passed 18 of 18. Every figure of the README was compared with
this run by hand and is the same: the slacks of both modes at SS, TT and FF,
IR drop (1.34% VDD, 1.37% VSS), power (49.3 mW), cells (51,875), die area
(39,839 um2), cell area, wire length, clock-pin slew (39.9 ps), port skew,
coverage, mutants, the 81 windows of the DRC draw with no judged marker, and
the 6 faults caught. Of the own checks, the layout check (SLVT 19.86%, band
51.3%, 53.89% starting utilization, slices and chains), the clock tree tables
at SS and FF, the four-state simulation (0 unknown samples), both shift
simulations, the SRAM spacing check and the integration check (0.62 ps at SS,
0.39 ps at FF) gave the figures of signoff-06 exactly.

The rtl check, which failed in signoff-06 on register names, passed 7 of 7
items with the narrowed ``[[retimed]]`` entry. What the release run does not
cover is written in the README: the DRC windows outside the drawn ones, the
surviving mutants without a proof, and the placed netlist's proof, which goes
through the synthesized netlist.
