drc-draws: the SRAM placeholders and DRC over more windows
==========================================================

The first part below was run on the layout of commit bbcf0a6, before the port
buffers moved to the pins; the second part, "Draws on the closure layout", on
the layouts of signoff-05 and signoff-06.

Layout of commit bbcf0a6 (flow and RTL as at 46a7199), routed once. Every run
below read the same routed DEF. They differed only in the GDS and in the draw
of windows.

Cause
-----

signoff-04 ended with 30 markers of M4.S.2, the 40 nm rule between M4 line
ends, all at the banks' pin edges. The GDS merge read the DEF with
``macro_resolution_mode = 1``, so fakeram7_2048x39's LEF abstract was drawn on
the metal layers as if it were mask data. In that abstract 23 of the 92 signal
pins (M4, x 0.000 to 0.024 um) lie in line with an M4 supply strap that starts
at x 0.048 um, 24 nm away.

A fresh run on this layout with the old merge (``so-drc-base``) gave the same
30 markers. Each marker is one edge, and they come in 15 pairs, one for each
place: the end of a supply strap (VDD or VSS) of the abstract, and 24 nm from
it the inner edge of a signal pin, which the router's wire to that pin fills up
to exactly that edge. No marker involves a router wire beyond a pin or two
router wires. The places are 1 in u_bank0, 5 in u_bank1, 4 in u_bank2 and 5 in
u_bank3. Each bank has 23 such pins, and the windows of this draw reached 15
of the 92.

================  =======  ============  ==================================
x (um)            y (um)   strap         pin and the net of the wire in it
================  =======  ============  ==================================
21.362 - 21.386   12.864   u_bank0 VDD   u_bank0 addr_in[8], net11092
67.848 - 67.872   27.072   u_bank1 VSS   u_bank1 addr_in[0], net6908
21.362 - 21.386   362.928  u_bank2 VSS   u_bank2 wd_in[8], _017512_
67.848 - 67.872   312.192  u_bank3 VSS   u_bank3 rd_out[19], _007857_
================  =======  ============  ==================================

The table shows four of the 15 places, one per bank. The others are u_bank1
wd_in[11], wd_in[16], wd_in[19] and addr_in[3], u_bank2 rd_out[11], rd_out[16]
and rd_out[35], and u_bank3 rd_out[24], rd_out[27], wd_in[0] and wd_in[3].

Fix
---

The merge now reads every macro with ``macro_resolution_mode = 2``. The kit's
layouts fill the standard cells as before, and each bank is an empty cell named
fakeram7_2048x39 at its DEF placement, the placeholder that the mask merge
replaces by the maker's layout. The sign-off command takes a macro with no
layout as a black box, draws its LEF pins itself, and drops the markers that lie
among those pins on their layer. Because that also hides a router wire that
comes too close to a pin, ``make check-sram-spacing`` checks the block's wires
against the abstract (M4 pins and straps, and the obstruction on M1 to M4)
with the technology LEF's spacing: 40 nm between M4 line ends, 24 nm between
M4 sides. It found no fault on this layout, and counted the 23 gaps per bank in
which a wire lies within its pin in line with a strap as the abstract's own.
Its three cases (a wire 10 nm past its pin towards the strap, a wire of another
net 30 nm from a pin, an M3 wire over a bank) each fail.

=========================  ======================  ======================
figure                     abstract drawn          empty placeholder
=========================  ======================  ======================
run                        so-drc-base             so-drclvs-new
M4.S.2 markers             30                      0
markers in judged rules    30                      0
markers in stock rules     39,599                  39,547
lvs                        not run                 7 of 7 items passed
=========================  ======================  ======================

Both runs drew the same 81 windows. The 52 stock markers that went were all
M4.S.3. The drc check of the placeholder run failed
only on its pending row, ``quemado_ce:drc:rule/M4.S.2``, since nothing fails
under it any more, so the row must be removed.

Draws
-----

The deck runs on 81 of the die's 405 windows (9 by 45 windows of
9.918 um) in each run, drawn with a bias towards windows with more wires, and
``--seed`` draws another set. The table was printed by
``scripts/drc_coverage.py`` from the out folders. Each run was
``signoff run signoff/quemado_ce.toml --only drc --seed N -D build=B --out O``,
with the placeholder GDS.

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
so-drc-base     none    81       81    81       30      39,599  70 min
so-drclvs-new   none    81       0     81       0       39,547  40 min
so-drc-seed1    1       81       48    129      0       40,021  36 min
==============  ======  =======  ====  =======  ======  ======  ======

so-drc-base ran on the GDS with the abstract drawn, on 2 cores. The other two
ran on the placeholder GDS on 4 cores, so-drclvs-new with lvs as well. No
judged rule has a marker in the placeholder draws. Times are wall clock on a
shared machine.

Unchecked windows
-----------------

After two different draws 129 of the 405 windows had been checked and 276 had
not. Of those, 135 lie over the banks, where the block has almost no signal
wires, and 141 lie mostly between the banks at the south and north ends, with
a median of 8 signal wire shapes against 3,564 in the windows that were
checked. Because the draw favours windows with many wires, these come up
rarely, and the second draw found only 48 new windows in 36 minutes. Checking
all 405 windows would take many more draws than an hour allows, so the draws
stopped there. The spacing at the bank edges is held by
``make check-sram-spacing`` instead, and the rest of the unchecked windows is
not covered by any DRC run.

Draws on the closure layout
---------------------------

After the port buffers moved beside the input pins, the draws were run again.
``--seed 1`` and ``--seed 2`` ran on the layout of signoff-05 (commit 40be2ad),
each as ``signoff run signoff/quemado_ce.toml --only drc --seed N -D
build=B --out O -j 3``; the default draw is that of signoff-06 (commit
addbf54), whose layout differs from signoff-05 only in the two scan enable
drivers that the ECO resized and their rerouted nets. A third draw was stopped
unfinished to free the machine for signoff-06. The table was printed by ``make
drc-coverage`` on the DEF of signoff-06:

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-06      none    81       81    81       0       38,881  in run
seed1           1       81       48    129      0       39,466  51 min
seed2           2       81       20    149      0       38,334  43 min
==============  ======  =======  ====  =======  ======  ======  ======

The three draws checked 149 of the 405 windows and found no marker in a judged
rule. The 256 windows never checked hold a median of 3 signal wire shapes,
against 3,329 in those checked; most lie over the banks or between them at the
north and south ends. Each further draw added fewer windows (81, 48, 20), so
covering every window by draws is out of reach, and those windows stay
unchecked by any DRC run.

Release 1.0.1
-------------

The layout of release 1.0.1 (run signoff-07, commit 6591734) was built anew
from synthesis with the register list, so the windows checked on the earlier
layouts do not count for it. Two draws were run on the DEF of signoff-07 as
above, at 4 jobs, beside signoff-07's own draw. The table was printed by ``make
drc-coverage`` on that DEF:

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-07      none    81       81    81       0       40,392  in run
seed1           1       81       49    130      0       39,939  36 min
seed2           2       81       24    154      0       38,451  32 min
==============  ======  =======  ====  =======  ======  ======  ======

The three draws checked 154 of the 405 windows and found no marker in a judged
rule. The 251 windows never checked hold a median of 3 signal wire shapes,
against 3,356 in those checked, and remain unchecked by any DRC run.

Release 1.1
-----------

The layout of release 1.1 (run signoff-08, commit 5001f93) was built anew from
the gated RTL, so only the windows drawn on it count. Three draws were run on
the development build, whose final DEF equals signoff-08's byte for byte, at 4
jobs, beside signoff-08's own draw:

.. code-block:: sh

   signoff run signoff/quemado_ce.toml --only drc --seed N --out <folder> -j 4
   make drc-coverage DRC_RUNS="<signoff-08 folder> <seed 1> <seed 2> <seed 3>"

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-08      none    81       81    81       0       40,129  in run
seed1           1       81       49    130      0       39,646  33 min
seed2           2       81       23    153      0       38,544  33 min
seed3           3       81       15    168      0       40,626  36 min
==============  ======  =======  ====  =======  ======  ======  ======

The four draws checked 168 of the 405 windows and found no marker in a judged
rule. Each draw added fewer new windows, because the draw favors windows with
many wires. The 237 windows never checked hold a median of 1 signal wire shape,
against 2,986 in those checked, and lie mostly over and between the banks;
they remain unchecked by any DRC run.

Release 1.2
-----------

The layout of release 1.2 (run signoff-09, commit 571316c) was built anew with
the spare islands, so only the windows drawn on it count. Three draws were run
on the development build, whose final DEF equals signoff-09's byte for byte, at
4 jobs, beside signoff-09's own draw and beside other runs:

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-09      none    81       81    81       0       39,605  in run
seed1           1       81       51    132      0       39,608  41 min
seed2           2       81       21    153      0       38,337  40 min
seed3           3       81       15    168      0       40,000  34 min
==============  ======  =======  ====  =======  ======  ======  ======

The four draws checked 168 of the 405 windows and found no marker in a judged
rule. The 237 windows never checked hold a median of 1 signal wire shape,
against 3,129 in those checked, and lie mostly over and between the banks;
they remain unchecked by any DRC run. The trial ECO's own run drew 81 windows
of its variant, with no judged marker (``runs/eco-trial.rst``).

Release 1.3
-----------

The variant of release 1.3 keeps the base layers of release 1.2 and routes 52
nets again, so only the windows drawn on the variant count for it. The draws
were run on the development build of commit 2cdd9a7, whose final DEF the run
of record signoff-10 checked, at 4 jobs beside other runs; ``make
drc-coverage`` also lists the windows that the nets of the metal-only change
cross (``build/place/eco_nets.txt``):

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-10      none    81       81    81       0       39,620  in run
seed1           1       81       51    132      0       39,614  28 min
seed2           2       81       21    153      0       38,342  22 min
seed3           3       81       15    168      0       40,006  23 min
==============  ======  =======  ====  =======  ======  ======  ======

No draw found a marker in a judged rule. The four draws checked 168 of the 405
windows, the same count as on release 1.2's layout. The 237 windows never
checked hold a median of 1 signal wire shape, against 3,129 in those checked.
The 52 nets of the change cross 54 windows, 39 of them drawn; the 15 not drawn
lie along the west side's long wire to the detector (column 3, rows 3 to 29),
at the foot of the register file (column 5, row 0, where 8 of the nets run, and
row 3) and beside the detector (column 2, row 31, and column 4, rows 35 and
36). Three of the nets have no wire, since they lost
their last load to the change (the old read-data inverters' outputs and island
00's low tie net).

Release 2.0
-----------

Release 2.0 is laid out again on every layer, so only draws on its layout
count. The three seeded draws ran on the build of commit 488a03d, whose final
DEF the run of record signoff-11 checked and the release run built again byte
for byte, each with ``-j 2`` beside signoff-11 and the release run:

.. code-block:: sh

   signoff run signoff/quemado_ce.toml --only drc --seed N -j 2 --out <folder>
   make drc-coverage DRC_RUNS="<signoff-11 folder> <seed 1> <seed 2> <seed 3>"

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-11      none    81       81    81       0       38,223  in run
seed1           1       81       47    128      0       38,867  58 min
seed2           2       81       20    148      0       36,817  56 min
seed3           3       81       12    160      0       38,674  58 min
==============  ======  =======  ====  =======  ======  ======  ======

No draw found a marker in a judged rule. The four draws checked 160 of the 405
windows. The 245 windows never checked hold a median of 2 signal wire shapes,
against 3,256 in those checked; most lie over the four banks and in the north
and south ends, where the draw, which favours windows with many wires, seldom
lands.

Release 2.1
-----------

Release 2.1 is laid out again on every layer, so only draws on its layout
count. The three seeded draws ran on the build of the run of record
signoff-12, whose final DEF the release run built again byte for byte, each
with ``-j 4`` side by side after the release run:

.. code-block:: sh

   signoff run signoff/quemado_ce.toml --only drc --seed N -j 4 --out <folder>
   make drc-coverage DRC_RUNS="<signoff-12 folder> <seed 1> <seed 2> <seed 3>"

==============  ======  =======  ====  =======  ======  ======  ======
run             seed    windows  new   covered  judged  stock   time
==============  ======  =======  ====  =======  ======  ======  ======
signoff-12      none    81       81    81       0       40,173  in run
seed1           1       81       50    131      0       40,088  14 min
seed2           2       81       20    151      0       38,293  14 min
seed3           3       81       15    166      0       40,747  14 min
==============  ======  =======  ====  =======  ======  ======  ======

No draw found a marker in a judged rule. The four draws checked 166 of the 405
windows. The 239 windows never checked hold a median of 3 signal wire shapes,
against 3,302 in those checked; 132 of them lie over the four banks.
