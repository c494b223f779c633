release-1.3: the release run, failed on the faults check
========================================================

``make signoff SIGNOFF_FLAGS="--release -j 8" THREADS=8`` ran on a clean
checkout of commit c7fe1b2. It synthesized the 1.3 RTL and laid out the base
of release 1.2 from its commit side by side, held the base's final DEF to 1.2's
digest (PASS), made the metal-only change, the GDS and the views, and ran the
whole sign-off command with the release bars and the project's own checks. It
took 73 minutes and ended **SIGNOFF FAIL**: 30 checks passed, ``frozen``,
``rebuilt`` (8 of 8), ``record`` (18 of 18) and the power goal among them, and
``faults`` failed with 3 of 8 items. Of the own checks, the layout check and the
spare check failed; the others passed (``release-1.3-report.txt``).

Cause
-----

All of these failures have one cause, in the make files and not in the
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
2c594e0). On the build of this release run, with that commit, ``make -k
own-checks`` passed every own check, the layout check with 8 chains of 968 and
965 and 3 spares in use counted, and the spare check with the 20 spares in use.
``signoff run --only faults`` on the same build, started with
``SPARE_USED_LIST`` set empty in its environment as the top make had left it,
passed 8 of 8 items with the fix; the same run of the old make files, started
without that variable, also passed 8 of 8.

The release run must be made again on a commit that holds the fix. Its other
figures equal signoff-10's: the record check passed 18 of 18, and the final
DEF is the one that the development build made.
