eco-trial-2.0: the trial change on the routed layout of release 2.0
===================================================================

The trial repeats release 1.2's trial change as a metal-only change on a
routed trial build of release 2.0: the RTL of record laid out on every layer
at 869 ps, whose flow reported +23.8 ps of setup at SS and +10.3 ps of hold at
FF after its last repair. The files of the change are in ``eco/trial/``
(``rtl.patch``, ``connections.txt``, ``registers.txt``), and they were run
from the working tree before they were committed. The commands were::

   make eco-trial BUILD=$B PLACE_DIR=$B/place THREADS=4 -o $B/place/12_final.odb
   signoff run signoff/quemado_ce_eco.toml -D build=$B \
       --only frozen,equiv,rtl,structure,crossings,routing,slack,electrical \
       -j 4 --out $B/signoff_eco

``make eco-trial`` took 10 min 56 s: the patch and the synthesis of the copy,
the stage (45 s at four threads), the shape comparison, the GDS merge and the
views. The sign-off run took 17 min, its longest check (rtl) 1,030 s.

The build had been made in another folder and copied, and its stamps name the
folder it was made in, so with ``BUILD`` set to the copy every layout stamp
differs and make would lay out the base again. ``-o`` takes the base's
database as built. A build made in its own folder needs no ``-o``.

Change
------

==========================  =============================================  =============================
fix                         connection                                     spares
==========================  =============================================  =============================
write enable, one more      the next state of ``write_pending``            ``spare_00_inv_0``,
term                        (``_036444_``) is inverted and NORed with      ``spare_00_nor2_0``
                            ``QN`` of ``hreadyout_q``
third stage of the          ``QN`` of ``u_ack_sync.q`` through an          ``spare_00_inv_1``,
acknowledge synchronizer    inverter into ``D`` of the new stage, whose    ``spare_00_sdff_0``
                            ``QN`` takes over the one functional load,
                            ``_065970_/B``
==========================  =============================================  =============================

Both fixes take island 00, whose center lies about 20 um from each of the two
registers that they change, counted along x and y.
The stage gave the new stage ``clknet_leaf_24_fabric_clk``, whose nearest
register is 0.92 um away. Release 1.2's trial left its new flip-flop on no
chain, and this one joins chain 0 between ``u_config_sync.hold[238]`` and
``hold[244]``, both on the same leaf, as "Scan of the spares" asks. Chain 0 now
has 966 flip-flops and the others keep their lengths (965 or 966).

Record
------

The stage's record (``eco_trial/place/reports/eco_metal_record.txt``)::

   spares used: 4
   cells added 0, removed 0, resized 0, moved 0 (of 565070)
   nets rerouted: 12 touched
   wire length added: 97.36 um
   detailed routing stopped with DRT-1231: no
   touched nets rerouted: 12
     _001593_              length 4.086 -> 5.508 um, vias 8 -> 7
     _006806_              length 1.486 -> 19.080 um, vias 5 -> 14
     _007723_              length 11.484 -> 25.659 um, vias 11 -> 16
     _036444_              length 0.432 -> 18.214 um, vias 3 -> 14
     clknet_leaf_24_fabric_clk  length 24.927 -> 26.376 um, vias 59 -> 62
     eco_ack_sync_n        new  length 0.000 -> 23.726 um, vias 0 -> 15
     eco_ack_sync_stage    new  length 0.000 -> 3.924 um, vias 0 -> 5
     eco_write_taken       new  length 0.000 -> 18.720 um, vias 0 -> 11
     eco_write_taken_n     new  length 0.000 -> 0.432 um, vias 0 -> 2
     net441                length 33.726 -> 32.832 um, vias 80 -> 83
     spare_00_high         length 6.012 -> 5.615 um, vias 42 -> 38
     spare_00_low          length 5.487 -> 4.689 um, vias 16 -> 11
   touched nets with unchanged shapes: 0
   untouched nets whose shapes changed: 0
   nets whose shapes changed: 12, 12 touched and 0 untouched

No untouched net moved in this run, and the sign-off's frozen check counts
the same 12 nets routed again. The stage ran three times on the same base and
list while the make rules were written, and routed the same 12 nets each time.

Slack
-----

Worst slack in ps. The stage's figures are on the flow's extraction, before
the change (the base's parasitics) and after it; the sign-off's are on its own
extraction of the variant, and it was not run on the base.

==========  ===============  ===============  ===============
scene       stage setup      stage hold       sign-off setup
            before / after   before / after   / hold, after
==========  ===============  ===============  ===============
func SS     +23.8 / +23.8    +27.5 / +27.5    +22.0 / +27.2
func TT     n/a              n/a              +187.6 / +17.3
func FF     +254.1 / +254.1  +10.3 / +10.3    +257.6 / +9.7
shift SS    +4,824.7 / same  +27.5 / +27.5    +4,837.2 / +27.2
shift FF    +4,871.1 / same  +10.3 / +10.3    +4,877.6 / +9.7
==========  ===============  ===============  ===============

The paths into and out of the touched flip-flops at FF
(``eco_metal_paths.rpt``), in ps:

=========================================================  =====  ======
path                                                       check  slack
=========================================================  =====  ======
``u_ack_sync.q`` to ``spare_00_sdff_0/D``                  hold   +18.3
``spare_00_sdff_0`` to ``hold[244]`` (scan input)          hold   +25.0
``hrdata_q[23]`` to ``write_pending`` (scan input)         hold   +15.9
``ahb_haddr[6]`` to ``write_pending`` (at SS)              setup  +532.4
``u_ack_sync.q`` to ``spare_00_sdff_0/D`` (at SS)          setup  +2,285.4
=========================================================  =====  ======

Sign-off
--------

=============  =======  ===================================================================
check          verdict  excerpt
=============  =======  ===================================================================
frozen         PASS     4 of 4 items; base layers, pins, pin order and outline each with 0
                        changes; cells added, removed, resized and moved 0, nets rerouted 12
equiv          PASS     6 of 6 items; 7729 of 7729 registers' next states proved equal to
                        the synthesis of the patched copy; only with scan_en = 0,
                        test_mode = 0
rtl            PASS     7 of 7 items; 1464 of 23475 compare points rest on 20000 random
                        cycles (registers of the correlator lanes)
structure      PASS     7 of 7 items
crossings      PASS     6 of 6 items; 4 crossings under the synchroniser entry of the
                        copies' toggles, 422 qualified
routing        PASS     6 of 6 items; 0 of 70950 signal nets open, 0 shorts, 0 violations
slack          PASS     36 of 36 items
electrical     PASS     13 of 13 items; worst slew 0.2907 ns against 0.32 at SS
=============  =======  ===================================================================

The verdict was ``SIGNOFF PARTIAL`` with 8 passed, as ``--only`` gives. The
synthesis of the patched copy has 54,439 cells and 7,724 registers, against
53,953 and 7,723 in the build's own synthesis. It is only the reference of the
equivalence check.

Shape comparison and its case
-----------------------------

``make eco-metal-shape-cases`` moved a jog of an untouched net in a copy of
the variant's final DEF, and the comparison listed the net (lines of the
output)::

   eco_jog_moved: moved net _000005_: the M5 jog from (51.948, 334.716) to
       (51.948, 342.108) by +0.048 um in x, one track, at 9.666 um of wire
       before and after
   eco_jog_moved: untouched net _000005_: length 9.666 -> 9.666 um
   eco_jog_moved:   M4 length 0.792 -> 0.792 um
   eco_jog_moved:   M5 length 7.392 -> 7.392 um
   eco_jog_moved:   VIA45 2 -> 2
   eco_jog_moved:   - M5 wire (51.948, 334.716) to (51.948, 342.108)
   eco_jog_moved:   + M5 wire (51.996, 334.716) to (51.996, 342.108)

To see the case fail, the comparison was run once with the test of each
untouched net cut down to its lengths and via counts, as the record compared
before. The case then stopped with ``eco_jog_moved: the comparison did not
list _000005_`` and make exited 2. ``make eco-metal-cases`` stopped the stage
on both damaged lists (``... is on net _036444_, not on
pin:u_registers.hreadyout_q$_SDFF_PP1_/D`` and ``net _036444_ has 2 drivers
after the patch``). The stale-net list was written again in register names,
since the cell that it named is of another synthesis.

Not run
-------

DRC and LVS were left out. The testbench was not run on the changed RTL, and
no test aims at either fix. Gate-level and shift simulation of the variant,
the layout and spare checks with the spares in use, power, IR drop, antennas,
clocks, port budgets, the views' comparison and the remaining timing checks
were not run. The connection list names nets and cells of this build's
synthesis (``_036444_``, ``_006806_``, ``_001593_``, ``_065970_``), so on the
final layout of release 2.0 the stage will stop at its first stale line until
the list is written for that netlist.
