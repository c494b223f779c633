release-1.2: the release run
============================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran once on a clean
checkout of commit 87a23e0, the release commit: synthesis, the layout with the
spare islands, the GDS, the views, the whole sign-off command with the release
bars, and the project's own checks. It took 73 minutes beside a CI run. The
verdict was **SIGNOFF PASS**, with 30 checks passed, the rebuilt views and the
power goal among them, and lock, frozen, antenna and levels not applicable.
Every own check passed after it, the gating netlist check on the final netlist
with the 118 tied spare flip-flops among them. The lines are in
``release-1.2-report.txt``.

The record check compared the run's main figures with ``runs/signoff.csv`` of
signoff-09 and passed 18 of 18. The final DEF is the same, byte for byte, as
that of signoff-09, and the command's figures equal signoff-09's: power
38.574 mW at TT, setup +33.2 ps at SS, hold +10.2 ps at FF, 50,549 synthesized
cells, the 81 windows of its DRC draw with no judged marker, and the 6 faults
caught. The rtl check passed 7 of 7 items with no ``[[retimed]]`` entry, and
left 1,466 of 23,462 compare points to random cycles.

A first release run on commit 44b335f was stopped after 12 minutes, when a CI
run of the same commit failed in ``check-floorplan``: the new reach of the
input buffers was judged on the placed database too, before the buffers exist.
Commit 87a23e0 measures it on the routed database only, and CI then passed on
it.

What the release run does not cover is written in the README: the DRC windows
outside the drawn ones, the trial ECO's checks beyond the ten that it ran, the
power saving of release 1.1 that rests on the kit's SRAM model, the surviving
mutant 98 without a full proof, and the placed netlist's proof, which goes
through the synthesized netlist.
