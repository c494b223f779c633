synth-1.3: where the synthesis of the 1.3 RTL grew
==================================================

The synthesis of the 1.3 RTL has 53,144 cells (53,140 without the four
SRAMs, the sign-off's count) against 50,553 for release 1.2's. It is only the
reference of the equivalence proof: the layout of release 1.3 keeps release
1.2's cells. The two netlists are those of the build of the release run of
1.3 on commit f56d059 (``build/synth/quemado_ce.v`` and the base's
``build/base/source/build/synth/quemado_ce.v``), compared by
``scripts/synth_cells_by_unit.py OLD NEW``. It gives each logic cell the unit
of the registers, clock gates, SRAMs and outputs that its output reaches
through logic alone, and counts a cell that reaches two units as shared.

Between the two commits the synthesis inputs differ in four RTL files
(``ahb_registers.sv``, ``config_sync.sv``, ``echo_detector.sv`` and
``quemado_ce.sv``) and in three names of ``constraints/registers.txt``; the
synthesis script, the constraints and the settings are the same. The
synthesis's own figures: area 20,590.1 and 20,780.9 um2 with the SRAMs, worst
slack estimate -91.1 and -100.9 ps, 7,720 and 7,723 registers.

Output of the script (logic cells only; registers, clock gates and SRAMs
left out):

.. code-block:: text

   logic cells by unit           old      new   change
   u_interp                    23547    24964    +1417
   u_correlator                10635    11112     +477
   u_config_sync                 900     1266     +366
   u_detector                   2798     3111     +313
   u_registers                  1213     1040     -173
   u_extractor                  1566     1715     +149
   shared                       1159     1212      +53
   u_status_sync                 386      367      -19
   outputs                        49       52       +3
   u_bank1                       133      135       +2
   u_arbiter                      33       32       -1
   u_bank0                       132      133       +1
   u_bank2                       134      133       -1
   u_bank3                       132      133       +1
   total                       42818    45406    +2588

Most of the growth lies in units whose RTL did not change: the interpolator
gained 1,417 cells and the correlator 477, against 366 in the configuration
copy (one bit more of 320), 313 in the detector (one hold term) and 173 fewer
in the register file. By kind, the mapping moved between complex gates of the
same use over the whole netlist (first ten changes of the script's second
table):

.. code-block:: text

   cells by kind                 old      new   change
   AO32x1                       5101     5927     +826
   OA332x1                      1783     1092     -691
   AO222x2                       793     1481     +688
   AO332x1                      1677     1014     -663
   AND2x2                       1550     2071     +521
   OAI22x1                       955      518     -437
   INVx1                        9884    10286     +402
   AO21x1                       2035     2398     +363
   NAND2x1                       619      931     +312
   OR2x2                        1894     2191     +297

So the difference is not the new function's logic, which the metal-only
change built from 20 spares, but the synthesis program mapping the whole
block differently from a slightly different input. Why its result moves so far
on an input change this small was not found: the program's intermediate
stages were not compared.
