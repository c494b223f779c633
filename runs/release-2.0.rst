release-2.0: the release run
============================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran on a clean
checkout of commit 756294a, the release commit, in an empty build folder, with
an empty HOME. It synthesized the RTL, laid it out on every layer, merged the
GDS, wrote the views, and ran the whole sign-off command with the release bars
and then the project's own checks. The command gave its verdict after
72 minutes, beside three DRC draws and a CI run for part of that time. It
ended **SIGNOFF PASS**: 30 checks passed, ``rebuilt`` (8 of 8), ``record``
(18 of 18 against signoff-11's ``runs/signoff.csv``), ``faults`` (8 of 8) and
the period and power goals among them, with lock, frozen, antenna and levels
not applicable. The lock check found no locked files beside the clone, as for
release 1.3; ``signoff lock`` passes in the repository. Every own check passed after it, and the make ended with exit 0 after 76
minutes in all. The lines
are in ``release-2.0-report.txt``.

What it gave
------------

The final DEF is the one of the run of record signoff-11 (md5 6bcd0ded...), and
every view that the run built is byte-equal to the committed ``views/``. The
command's figures equal signoff-11's:

=============================  ====================================
figure                         release run of 2.0
=============================  ====================================
setup, func, SS / TT / FF      +28.1 / +185.9 / +255.2 ps
hold, func, SS / TT / FF       +31.4 / +17.2 / +9.8 ps
setup, shift, SS / TT / FF     +4.844 / +4.867 / +4.881 ns
power at TT                    42.196 mW (goal at most 44.4)
synthesized cells, registers   52,327; 7,785
cell area, wire length         9,207.9 um2; 526,209 um
=============================  ====================================

Release 1.3 stays the 941 ps grade and is built from its own commit,
f56d059, whose make lays out release 1.2's base from this repository's
history.
