release-1.0.1: the release run
==============================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran once on a clean
checkout of commit 334ec97, the release commit: synthesis with the register
list, the layout, the GDS, the views, the whole sign-off command with the
release bars, and the project's own checks. It took about 85 minutes beside two DRC
draws and a CI run. The verdict was **SIGNOFF PASS**, with 30 checks passed and
lock, frozen, antenna and levels not applicable, and every own check passed
after it. The lines are in ``release-1.0.1-report.txt``.

The record check compared the run's main figures with ``runs/signoff.csv`` of
signoff-07 and passed 18 of 18. The final DEF is the same, byte for byte, as
that of signoff-07, and every figure of the command's report equals
signoff-07's except the rtl check's simulation time. The slacks (SS setup
+32.1 ps, FF hold +9.8 ps), IR drop, power, cells, clock slew and port skew,
coverage, mutants, the 81 windows of the DRC draw with no judged marker and
the 6 faults caught are therefore those of the README. Of the own checks, the
clock tree tables at SS, the four-state simulation (0 unknown samples), both
shift simulations (8 chains passed), the SRAM spacing check and the
integration check (0.61 ps at SS, 0.47 ps at FF) gave the figures of
signoff-07.

The rtl check passed 7 of 7 items with no ``[[retimed]]`` entry. What the
release run does not cover is written in the README: the DRC windows outside
the drawn ones, the surviving mutants without a full proof, and the placed
netlist's proof, which goes through the synthesized netlist.
