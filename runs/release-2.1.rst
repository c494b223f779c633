release-2.1: the release run
============================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran on a clean
checkout of commit f7c64ee, the release commit, in an empty build folder. It
synthesized the RTL from its eight seeds (seed 6 kept), laid it out on every
layer, merged the GDS, wrote the views, and ran the whole sign-off command
with the release bars and then the project's own checks. It ended **SIGNOFF
PASS**: 30 checks passed, ``rebuilt`` (8 of 8), ``record`` (18 of 18 against
signoff-12's ``runs/signoff.csv``), ``faults`` (10 of 10) and the period and
power goals among them, with lock, frozen, antenna and levels not applicable.
The lock check found no locked files beside the clone; ``signoff lock``
passes in the repository. Every own check passed after it, and the make ended
with exit 0 after 51 minutes, with nothing else running. The lines are in
``release-2.1-report.txt``.

What it gave
------------

The final DEF is the one of the run of record signoff-12 (md5 b4ac775b...),
and every view that the run built is byte-equal to the committed ``views/``.
The command's figures equal signoff-12's:

=============================  ====================================
figure                         release run of 2.1
=============================  ====================================
setup, func, SS / TT / FF      +33.9 / +207.6 / +267.3 ps
hold, func, SS / TT / FF       +30.1 / +16.2 / +9.4 ps
setup, shift, SS / TT / FF     +4.838 / +4.865 / +4.881 ns
power at TT                    42.276 mW (goal at most 44.4)
synthesized cells, registers   52,549; 7,792
cell area, wire length         9,049.8 um2; 541,894 um
testbench simulation           22.9 s (limit 40 s)
=============================  ====================================

The release commit holds the testbench's later cases (both resets together,
a strobe at the reset's entry edge and a fabric reset alone), which signoff-12
did not run; the testbench passed with them here, and the mutant and fault
checks ran on them.

Release 1.3 stays the 941 ps grade and is built from its own commit,
f56d059. Releases up to 2.0 carry the two faults that 2.1 mends.
