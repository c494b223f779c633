signoff-03: the first run by make signoff
=========================================

``make signoff`` ran on a clean checkout of commit 21b4a9c: the layout of the
RTL before the fix of review item L2, with the bank clock buffers and the
functional-mode constraints that signoff-02 called for, then the whole sign-off
command (48 min with the build) and the project's own checks. The verdict was
SIGNOFF OPEN, with 26 checks passed and only the DRC rule M4.S.2 open, as
listed. The verdict lines are in ``signoff-03-report.txt``.

The clock-pin slew at TT fell from 70.3 to 40.2 ps, and no exception was left
without a path. Setup slack was +29.8 ps at SS and hold +10.0 ps at FF; IR
drop 1.65% (VDD) and 1.45% (VSS); power 48.8 mW. The mutants were caught at
27 of 30, because the tests of the four survivors came later. Every own check
passed: the layout check (SLVT 14.0%, band 50.6%, slices 0 outside), both
shift simulations and the four-state simulation.

The run wrote ``runs/signoff.csv``, which signoff-04 renewed.
