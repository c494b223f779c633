eco-trial-2.0: the trial change on the routed layout of release 2.0
===================================================================

The trial repeats release 1.2's trial change as a metal-only change on the
routed layout of release 2.0: the build of commit 488a03d, whose final DEF is
the one that run signoff-11 signed off. The files of the change are in
``eco/trial/`` (``rtl.patch``, ``connections.txt``, ``registers.txt``). The
commands were::

   make eco-trial THREADS=4
   signoff run signoff/quemado_ce_eco.toml \
       --only frozen,equiv,rtl,structure,crossings,routing,slack,electrical \
       -j 3 --out build/signoff_eco

``make eco-trial`` applied the patch to a copy of the sources, synthesized the
copy, ran the stage (45 s at four threads) with the shape comparison, and
merged the variant's GDS and views. The sign-off run took 29 min beside the
run of record.

The stages and the make rules were first written and run on a trial build of
the release 1.3 RTL at 869 ps (the medium build of ``runs/trial-2.0.rst``),
whose connection list named that netlist's nets. The list was written again
for release 2.0's netlist, and only the run on release 2.0 is recorded below.

Change
------

==========================  =============================================  =============================
fix                         connection                                     spares
==========================  =============================================  =============================
write enable, one more      the next state of ``write_pending``            ``spare_00_inv_0``,
term                        (``_025087_``) is inverted and NORed with      ``spare_00_nor2_0``
                            ``QN`` of ``hreadyout_q``
third stage of the          ``QN`` of ``u_ack_sync.q`` through an          ``spare_00_inv_1``,
acknowledge synchronizer    inverter into ``D`` of the new stage, whose    ``spare_00_sdff_0``
                            ``QN`` takes over the three functional loads
                            (``remap6963/A``, ``rebuffer5973/A``,
                            ``_083007_/A2``); the second stage keeps its
                            scan load
==========================  =============================================  =============================

Both fixes take island 00. The stage gave the new stage
``clknet_leaf_8_fabric_clk``, whose nearest register (``hold[252]``) is
0.86 um away, and the new stage joins chain 0 between ``hold[220]`` and
``hold[252]``, both on fabric_clk, as "Scan of the spares" asks.

Record
------

The stage's record (``eco_trial/place/reports/eco_metal_record.txt``)::

   spares used: 4
   cells added 0, removed 0, resized 0, moved 0 (of 563417)
   nets rerouted: 12 touched
   wire length added: 77.86 um
   detailed routing stopped with DRT-1231: no
   shapes against the base: 69834 nets in the base, 69838 in the variant, 12 touched
   touched nets rerouted: 12
     _001575_                     length 6.282 -> 6.780 um, vias 7 -> 8
     _006868_                     length 80.049 -> 80.856 um, vias 27 -> 26
     _007785_                     length 2.736 -> 22.248 um, vias 9 -> 16
     _025087_                     length 0.396 -> 17.973 um, vias 3 -> 8
     clknet_leaf_8_fabric_clk     length 19.080 -> 20.079 um, vias 62 -> 65
     eco_ack_sync_n        new    length 0.000 -> 17.190 um, vias 0 -> 22
     eco_ack_sync_stage    new    length 0.000 -> 3.888 um, vias 0 -> 5
     eco_write_taken       new    length 0.000 -> 18.144 um, vias 0 -> 9
     eco_write_taken_n     new    length 0.000 -> 0.432 um, vias 0 -> 2
     net464                       length 19.104 -> 20.433 um, vias 46 -> 44
     spare_00_high                length 7.200 -> 5.382 um, vias 41 -> 35
     spare_00_low                 length 5.397 -> 4.617 um, vias 15 -> 11
   touched nets with unchanged shapes: 0
   untouched nets whose shapes changed: 0
   nets whose shapes changed: 12, 12 touched and 0 untouched

No untouched net moved, and the sign-off's frozen check passed on base layers,
pins, pin order and outline.

Slack
-----

Worst slack in ps. The stage's figures are on the flow's extraction, before
the change (the base's parasitics) and after it. The sign-off's are on its own
extraction of the variant.

==========  ===============  ===============  ===============
scene       stage setup      stage hold       sign-off setup
            before / after   before / after   / hold, after
==========  ===============  ===============  ===============
func SS     +26.6 / +26.3    +31.4 / +31.4    +28.0 / +31.4
func TT     n/a              n/a              +185.9 / +17.2
func FF     +250.8 / +250.8  +10.4 / +10.4    +255.2 / +9.8
shift SS    +4,829.4 / same  +31.4 / +31.4    +4,843.7 / +31.4
shift FF    +4,873.3 / same  +10.4 / +10.4    +4,880.7 / +9.8
==========  ===============  ===============  ===============

The least hold slack at FF on the paths into and out of the touched
flip-flops (``eco_metal_paths.rpt``) is +14.9 ps, from ``hold[220]`` into the
new stage's scan input, and +15.96 ps out of ``write_pending``.

Sign-off
--------

=============  =======  ===================================================================
check          verdict  excerpt
=============  =======  ===================================================================
frozen         PASS     4 of 4 items; base layers, pins, pin order and outline each with 0
                        changes
equiv          PASS     6 of 6 items; 7791 of 7791 registers' next states proved equal to
                        the synthesis of the patched copy
rtl            PASS     7 of 7 items; 6317 of 7791 next states proved equal to the RTL,
                        the rest with 0 differences in 64 random runs of 20,000 cycles
structure      PASS     7 of 7 items
crossings      PASS     6 of 6 items; 4 crossings under the synchroniser entry of the
                        copies' toggles, 422 qualified
routing        PASS     6 of 6 items; 0 of 69838 signal nets open, 0 shorts, 0 violations
slack          PASS     36 of 36 items
electrical     PASS     13 of 13 items; worst slew 0.2636 ns against 0.32 at SS, at the
                        scan enable of ``u_ack_sync.q``
=============  =======  ===================================================================

The verdict was ``SIGNOFF PARTIAL`` with 8 passed, as ``--only`` gives.

Shape comparison and its case
-----------------------------

``make eco-metal-shape-cases`` moved a jog of an untouched net in a copy of
the variant's final DEF at equal length, and the comparison listed the net
(first lines of the output on this build)::

   eco_jog_moved: moved net _000001_: the M4 jog from (44.685, 336.828) to
       (46.809, 336.828) by -0.048 um in y, one track, at 3.168 um of wire
       before and after
   eco_jog_moved: untouched net _000001_: length 3.168 -> 3.168 um
   eco_jog_moved:   M4 length 2.124 -> 2.124 um
   eco_jog_moved:   VIA34 2 -> 2
   eco_jog_moved:   - M4 wire (44.685, 336.828) to (46.809, 336.828)
   eco_jog_moved:   + M4 wire (44.685, 336.780) to (46.809, 336.780)

To see the case fail, the comparison was once run, on the trial build, with
the test of each untouched net cut down to its lengths and via counts, as the
record compared before. The case then stopped with ``eco_jog_moved: the
comparison did not list _000005_`` and make exited 2. ``make eco-metal-cases``
stopped the stage on both damaged lists on this build (``... is on net
_025087_, not on pin:u_registers.hreadyout_q$_SDFF_PP1_/D`` and ``net
_025087_ has 2 drivers after the patch``).

Not run
-------

DRC and LVS of the variant were left out. The testbench was not run on the
changed RTL, and no test aims at either fix. Gate-level and shift simulation
of the variant, the layout and spare checks with the spares in use, power, IR
drop, clocks, port budgets and the views' comparison were not run. The
connection list names nets and cells of release 2.0's synthesis
(``_025087_``, ``_006868_``, ``_001575_``, ``remap6963``, ``rebuffer5973``,
``_083007_``), so it holds for this layout only; a change on another layout
needs a list of its own.
