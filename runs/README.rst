Runs
====

Each row is one run of the flow on the full design. Slack is at the SS corner
in the functional mode, with 5% OCV, the clock uncertainty and the scan flops
in, and with ideal clocks until a tree is built. A record follows for every run
that decided something.

==========  ========  ==================  ========  ==========  ==========  ==========  =====  ===========  ======
run         commit    stage reached       WNS (ps)  TNS (ps)    hold        overflow    DRC    area (um2)   cells
==========  ========  ==================  ========  ==========  ==========  ==========  =====  ===========  ======
synth-01    7611560   synthesis, L = 2    -32 (1)   n/a         n/a         n/a         n/a    20,046       46,980
place-01    9ee18fc   global placement    -60.0     -2,450      +28.7       n/a (2)     n/a    21,139       47,016
place-02    9dd1a39   global placement    -64.9     -99         +27.8       n/a (2)     n/a    21,243       47,414
place-03    090c66b   global placement    -2.9      -2.9        +24.7       n/a (2)     n/a    21,338       48,312
synth-02    090c66b   synthesis, L = 3    -56 (1)   n/a         n/a         n/a         n/a    20,697       51,379
place-04    fb220b3   global placement    +4.3      0           +26.3       n/a (2)     n/a    21,900       51,379
synth-03    256bc8f   synthesis, L = 3    -22 (1)   n/a         n/a         n/a         n/a    20,894       54,028
place-05    256bc8f   global placement    +2.0      0           +26.5       n/a (2)     n/a    22,051       54,028
route-01    357d4a1   routed, GDS         +26.4     0           +8.2 (3)    none (4)    383    22,662       54,028
signoff-01  357d4a1   whole sign-off      +34.9     0           +8.1        n/a         414    40,128 (5)   54,024
route-02    62f42fd   routed, hold ECO    +26.1     0           +10.7 (3)   none (4)    0      22,598       52,613
signoff-02  62f42fd   whole sign-off      +21.0     0           +10.0       n/a         26     39,839 (5)   52,609
signoff-03  21b4a9c   whole sign-off      +29.8     0           +10.0       n/a         26     39,839 (5)   52,609
route-03    b0c3073   routed, hold ECO    +20.0     0           +10.4 (3)   none (4)    0      22,484       51,879
signoff-04  b0c3073   whole sign-off      +34.8     0           +10.1       n/a         30     39,839 (5)   51,875
signoff-05  40be2ad   whole, stopped (6)  +34.0     0           +10.3       n/a         n/a    39,839 (5)   51,875
signoff-06  addbf54   whole sign-off      +48.0     0           +10.0       n/a         0      39,839 (5)   51,875
release     4bdcfc7   whole, --release    +48.0     0           +10.0       n/a         0      39,839 (5)   51,875
signoff-07  6591734   whole sign-off      +32.1     0           +9.8        n/a         0      39,839 (5)   50,810
release     334ec97   whole, --release    +32.1     0           +9.8        n/a         0      39,839 (5)   50,810
gating-01   4901c01   routed, hold ECO    +23.0     0           +10.3 (3)   none (4)    n/a    22,387       50,553
signoff-08  5001f93   whole sign-off      +31.4     0           +10.0       n/a         0      39,839 (5)   50,549
release     ca7b69d   whole, --release    +31.4     0           +10.0       n/a         0      39,839 (5)   50,549
spares-12   571316c   routed, hold ECO    +26.0     0           +10.3 (3)   none (4)    n/a    22,480       50,553
signoff-09  571316c   whole sign-off      +33.2     0           +10.2       n/a         0      39,839 (5)   50,549
eco-trial   571316c   metal-only ECO      +33.2     0           +10.2       n/a         0 (7)  39,839 (5)   n/a
eco-1.3     2cdd9a7   metal-only ECO      +26.0     0           +10.3 (3)   none (4)    0      22,480       n/a
signoff-10  2cdd9a7   whole sign-off      +33.2     0           +10.2       n/a         0      39,839 (5)   53,140
release     c7fe1b2   --release, fail(8)  +33.2     0           +10.2       n/a         0      39,839 (5)   53,140
release     f56d059   whole, --release    +33.2     0           +10.2       n/a         0      39,839 (5)   53,140
trial-med   91dd080   routed, hold ECO    +23.8     0           +10.3 (3)   none (4)    0      22,880       53,953
trial-high  91dd080   routed, hold ECO    +18.5     0           +10.0 (3)   none (4)    0      22,747       52,036
skew-2.0    f6d9563   routed, hold ECO    +18.1     0           +10.3 (3)   none (4)    0      n/a          52,036
signoff-11  488a03d   whole sign-off      +28.1     0           +9.8        n/a         0      39,839 (5)   52,327
eco-trial2  488a03d   metal-only ECO      +28.0     0           +9.8        n/a         n/a    39,839 (5)   n/a
release     756294a   whole, --release    +28.1     0           +9.8        n/a         0      39,839 (5)   52,327
seed1-2.1   (10)      routed, hold ECO    +18.7     0           +10.4 (3)   274 (11)    0      22,791       52,295
seed5-2.1   (10)      routed, hold ECO    +22.9     0           +10.3 (3)   261 (11)    0      22,776       52,465
route-2.1   5be6eac   routed, hold ECO    +26.2     0           +10.0 (3)   244 (11)    0      22,729       52,553
signoff-12  5eb7873   whole sign-off      +33.9     0           +9.4        n/a         0      39,839 (5)   52,549
release     f7c64ee   whole, --release    +33.9     0           +9.4        n/a         0      39,839 (5)   52,549
==========  ========  ==================  ========  ==========  ==========  ==========  =====  ===========  ======

Notes: (1) is the synthesis tool's own estimate of the layout, with ideal
clocks. (2) means not globally routed yet; area includes the four macros
(13,548 um2). (3) is the worst of SS and FF. (4) means no track was left
without room. (5) is the die area. The DRC figures of the route runs are the
router's counts (route-01's all on the supply grid); those of the sign-off runs
are the deck's judged markers in its sample of windows (signoff-02's all at the
SRAM pins). (6) signoff-05 was stopped before its record; its slacks are the
flow's own figure after the ECO. (7) eco-trial is the variant of the trial
change on signoff-09's layout, with the sign-off's figures on the variant and
its drc in its own draw of 81 windows. (8) The release run on c7fe1b2 ended
SIGNOFF FAIL on the faults check, from an empty list of the spares in use
(``release-1.3.rst``). (9) trial-med and trial-high are the release 1.3 RTL at 869 ps, with
the medium and the high build of synthesis (``trial-2.0.rst``); slack is the
flow's own after routing. skew-2.0 is the high build laid out again with the
tree cells kept in the unit regions (``skew-2.0.rst``). eco-trial2 is the trial
metal-only change on signoff-11's layout, with the sign-off's figures on the
variant and no DRC run (``eco-trial-2.0.rst``). (10) seed1-2.1 and seed5-2.1
are the first release 2.1 sources, before the ID revision, built from seeds 1
and 5 (``synth-2.1.rst``); they were not committed as such. (11) is the global
router's final congestion total over the gcell edges; no edge was left short
of tracks, and detailed routing ended with no violation. Earlier rows give
only whether an edge was left short.

Records
-------

* ``synth-01.rst``: the first count, and the lanes.
* ``place-01.rst``: the first placement, and the carrier-0 paths across the
  block.
* ``place-04.rst``: the placements at L = 3 (place-04 and place-05).
* ``route-01.rst``: clock trees, routing and the GDS.
* ``signoff-01.rst``: the first whole sign-off run, its misses and their
  causes (``signoff-01-report.txt``).
* ``route-02.rst``: the grid's via stacks, the gated scan outputs and the
  hold ECO on the routed wires.
* ``signoff-02.rst``: the second whole sign-off run (``signoff-02-report.txt``).
* ``signoff-03.rst``: the third whole run, on the RTL before the fix of review
  item L2 (``signoff-03-report.txt``).
* ``route-03.rst``: the layout of the frozen RTL.
* ``signoff-04.rst``: the whole run of record of the first closure, with the
  project's own checks (``signoff-04-report.txt``).
* ``drc-draws.rst``: the SRAMs as empty cells in the GDS, and the DRC draws
  over further windows.
* ``mutant-proofs.rst``: the equivalence runs and the lock-step simulation of
  the surviving mutants.
* ``signoff-05.rst``: a whole run stopped at the scan enable's slew miss.
* ``signoff-06.rst``: the whole run of record of the closure, with the
  project's own checks (``signoff-06-report.txt``).
* ``integration-06.txt``: the Liberty-against-flat comparison of the
  integration check on the build of signoff-06.
* ``release-1.0.rst``: the release run, SIGNOFF PASS
  (``release-1.0-report.txt``).
* ``rtl-names.rst``: the register names for the rtl check, and why it left
  its first reading of the sources.
* ``bench-time.rst``: the testbench's twelve runs brought under 40 s.
* ``signoff-07.rst``: the whole run of record of release 1.0.1
  (``signoff-07-report.txt``, ``signoff.csv``).
* ``release-1.0.1.rst``: the release run of 1.0.1, SIGNOFF PASS
  (``release-1.0.1-report.txt``), and the own checks' damaged cases on its
  build (``own-check-cases.txt``).
* ``power-split-1.0.1.rst``: the power of release 1.0.1 split by part and
  unit, from which the clock gating of release 1.1 was planned.
* ``signoff-08.rst``: the whole run of record of release 1.1, with the eight
  new clock gates (``signoff-08-report.txt``, ``signoff.csv``); gating-01 is
  the development build of the same sources, whose DEF it repeated.
* ``power-split-1.1.rst``: the power of release 1.1 beside release 1.0.1, part
  by part.
* ``release-1.1.rst``: the release run of 1.1, SIGNOFF PASS
  (``release-1.1-report.txt``), and the own checks' damaged cases on its
  build (``own-check-cases.txt``).

* ``signoff-09.rst``: the whole run of record of release 1.2, with the spare
  islands, the bank gates fed from higher in the tree and the input buffers
  beside their pins (``signoff-09-report.txt``, ``signoff.csv``); spares-12 is
  the development build of the same commit, whose DEF it repeated.
* ``eco-trial.rst``: the trial metal-only change on the 1.2 candidate and its
  sign-off run of ten checks.
* ``release-1.2.rst``: the release run of 1.2 (``release-1.2-report.txt``),
  and the own checks' damaged cases on its build (``own-check-cases.txt``).
* ``bench-1.3.rst``: the testbench of release 1.3, its changed expected values
  against 1.2's bench, the hold tests and the fault patches.
* ``signoff-10.rst``: the whole run of record of release 1.3, SIGNOFF PASS,
  with the project's own checks (``signoff-10-report.txt``, ``signoff.csv``).
* ``release-1.3.rst``: the release run of 1.3 on f56d059, SIGNOFF PASS
  (``release-1.3-report.txt``), and the earlier run on c7fe1b2, SIGNOFF FAIL on
  the faults check from an empty list of the spares in use, with its fix; the
  own checks' damaged cases on the build of the release run
  (``own-check-cases.txt``).
* ``synth-1.3.rst``: where the synthesis of the 1.3 RTL grew against 1.2's,
  unit by unit and by cell kind.
* ``trial-2.0.rst``: the release 1.3 RTL synthesized and laid out at 869 ps,
  the failing endpoints at placement by unit and stage, and the two builds of
  synthesis.
* ``skew-2.0.rst``: the cause of the core_clk skew, by experiments at the
  clock tree stage, and the tree cells kept in the unit regions.
* ``signoff-11.rst``: the whole run of record of release 2.0, SIGNOFF PASS,
  with release 1.3's figures beside it (``signoff-11-report.txt``,
  ``signoff.csv``).
* ``eco-trial-2.0.rst``: the trial metal-only change on release 2.0's routed
  layout, the stage's shape comparison and its damaged case.
* ``release-2.0.rst``: the release run of 2.0 on 756294a, SIGNOFF PASS
  (``release-2.0-report.txt``), with the same final DEF as signoff-11.
* ``drc-draws.rst``, "Release 2.0": four DRC draws on release 2.0's layout.
* ``synth-2.1.rst``: the synthesis seeds of the release 2.1 sources, the area
  that each drew, and the layouts of seeds 1, 5 and 6.
* ``signoff-12.rst``: the whole run of record of release 2.1, SIGNOFF PASS,
  with release 2.0's figures beside it (``signoff-12-report.txt``,
  ``signoff.csv``).
* ``release-2.1.rst``: the release run of 2.1 on f7c64ee, SIGNOFF PASS
  (``release-2.1-report.txt``), with the same final DEF as signoff-12.
* ``store-edge-2.1.rst``: the simulation at two and three lanes that gives
  the specification its store edge of a pass result and the carriers 0 that
  apply it.
* ``eco-1.3.rst``: the metal-only change of release 1.3 on the rebuilt base,
  its record, hold on the new flip-flops and the trials before it; eco-1.3 is
  the stage's own figure on the flow's extraction, with the router's count of
  markers.

The picture of the routed layout of signoff-12 is ``layout.png``, with the clock gates and the spare islands marked, and the
worst path of place-05 is in ``place-05-paths.txt``. place-05 is the run of the CI flow on a clean checkout
of commit 256bc8f, which took 8 min 41 s in all.
