release-1.1: the release run
============================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran once on a clean
checkout of commit ca7b69d, the release commit: synthesis of the gated RTL, the
layout, the GDS, the views, the whole sign-off command with the release bars,
and the project's own checks. It took 85 minutes beside two DRC draws and a
mutant run. The verdict was **SIGNOFF PASS**, with 30 checks passed, the power
goal among them, and lock, frozen, antenna and levels not applicable. Every own
check passed after it. The lines are in ``release-1.1-report.txt``.

The record check compared the run's main figures with ``runs/signoff.csv`` of
signoff-08 and passed 18 of 18. The final DEF is the same, byte for byte, as
that of signoff-08, and the command's figures equal signoff-08's: power
38.752 mW at TT, setup +31.4 ps at SS, hold +10.0 ps at FF, 50,549 cells, the
81 windows of its DRC draw with no judged marker, and the 6 faults caught. The
own checks gave the figures of signoff-08, and the clock tree measurement now
also prints each gate's place. The rtl check passed 7 of 7 items with no
``[[retimed]]`` entry.

What the release run does not cover is written in the README: the DRC windows
outside the drawn ones, the power saving that rests on the kit's SRAM model,
the surviving mutants without a full proof, and the placed netlist's proof,
which goes through the synthesized netlist.
