eco-trial: a metal-only change on the release 1.2 candidate
============================================================

The trial is made on the routed database of the 1.2 candidate: the build of
commit 571316c in the development folder, whose final DEF equals, byte for
byte, that of run signoff-09 on a clean checkout of the same commit.
``make eco-trial THREADS=4`` applied ``tests/eco_trial/rtl.patch`` to a copy of
the sources, synthesized the copy, ran the metal-only stage with
``tests/eco_trial/connections.txt`` into ``build/eco_trial``, merged its GDS and
wrote its views (20 min on a loaded machine). The sign-off command then ran on
the result with ``signoff run signoff/quemado_ce_eco.toml --only
frozen,equiv,rtl,structure,crossings,routing,slack,electrical,drc,lvs -j 4``
(53 min, 49 of them in drc, beside other runs). The trial is not released,
and its RTL change is not in ``rtl/``.

An earlier run of the same trial on the layout of the spare islands alone
(commit d739cc0, before the bank gates moved up the tree and the input
buffers moved beside their pins) passed the same ten checks. The connection
list names nets and cells of the synthesized netlist, which both layouts
share, so it applied to the candidate unchanged.

Change
------

Both fixes are in the fabric clock domain, whose 2.5 ns period leaves room for
a detour to an island.

===========================  ==========================================  ==========================
fix                          RTL change                                  spares
===========================  ==========================================  ==========================
write enable, one more term  ``write_pending`` also needs                ``spare_00_inv_0``,
                             ``hreadyout_q``, so a write presented in    ``spare_00_nor2_0``
                             the first cycle of an error response is
                             dropped
acknowledge synchronizer     a third stage, ``u_config_sync.ack_sync``,  ``spare_04_inv_0``,
                             after ``u_ack_sync.q``                      ``spare_04_sdff_0``
===========================  ==========================================  ==========================

The next state of ``write_pending`` (net ``_042821_``) goes through the spare
inverter into the spare NOR2, whose other input is ``QN`` of ``hreadyout_q``,
and the NOR2 drives the flip-flop's ``D``. For the synchronizer, the spare
inverter takes ``QN`` of the second stage and feeds ``D`` of the spare
flip-flop, which then holds the true value as the synthesized register does.
Its ``QN`` takes over the one functional load of the second stage
(``_065033_/A``), and the scan input of the first stage stays on the second
stage. The centre of island 00 lies 14 um from ``write_pending`` and that of
island 04 11 um from the second stage, both counted along x and y. The spare
flip-flop's ``SE`` and ``SI`` stay on the island's low tie, and the flip-flop
is on no scan chain.

Clock and hold
--------------

The stage gave the spare flip-flop's clock pin to ``clknet_leaf_21_fabric_clk``,
the nearest leaf of the fabric clock's own tree, 7.72 um away, which is also
the leaf of the second stage. The source and the new stage are then on one
leaf, so the only skew between them is that of the leaf's own wire, and the
inverter that the polarity needs adds 6.0 ps at FF. From the stage's report at
the fast corner (``reports/eco_metal_paths.rpt``)::

   22.27  143.82 ^ clkbuf_leaf_21_fabric_clk/Y (BUFx4_ASAP7_75t_L)
    0.21  144.03 ^ u_config_sync.u_ack_sync.q$_DFF_P_/CLK (SDFHx2_ASAP7_75t_L)
   42.13  186.16 ^ u_config_sync.u_ack_sync.q$_DFF_P_/QN (SDFHx2_ASAP7_75t_L)
    5.99  192.15 v spare_04_inv_0/Y (INVx2_ASAP7_75t_L)
    0.16  192.31 v spare_04_sdff_0/D (SDFHx1_ASAP7_75t_L)
   ...
   25.50  163.20 ^ clkbuf_leaf_21_fabric_clk/Y (BUFx4_ASAP7_75t_L)
    1.37  164.57 ^ spare_04_sdff_0/CLK (SDFHx1_ASAP7_75t_L)
          33.86   slack (MET)

The stage's report of the paths into and out of the two touched flip-flops,
on the extracted wires of the variant, in ps:

=======================================  =====  ==========  ==========
path                                     check  slow        fast
=======================================  =====  ==========  ==========
into ``spare_04_sdff_0`` (``D``)         setup  +2,289.5    +2,357.0
into ``spare_04_sdff_0`` (``D``)         hold   +79.6       +33.9
out of ``spare_04_sdff_0``               setup  +1,815.5    +2,087.9
out of ``spare_04_sdff_0``               hold   +207.1      +98.1
into ``write_pending`` (``D``)           setup  +440.8      +752.5
into ``write_pending`` (``D``)           hold   +50.8       +23.9
out of ``write_pending``                 setup  +1,463.6    +1,946.8
out of ``write_pending``                 hold   +39.8       +14.5
=======================================  =====  ==========  ==========

Slack of the block
------------------

The sign-off's slack check, in ps, on the candidate (signoff-09) and on the
trial:

==========  ===============  ===============  ===============
check       SS               TT               FF
==========  ===============  ===============  ===============
setup       +33.2 / +33.2    +227.2 / +227.2  +314.0 / +314.5
hold        +30.2 / +30.0    +17.3 / +17.3    +10.2 / +10.2
shift hold  +30.2 / +30.0    +17.3 / +17.3    +10.2 / +10.2
==========  ===============  ===============  ===============

Each cell gives the candidate, then the trial; shift setup stays at +4.84 ns
at SS. The worst paths are the same, and the flow's own report gave +26.0 ps
of setup at the slow corner and +10.3 ps of hold at the fast one before and
after the change (``reports/eco_metal_before_summary.rpt`` and
``eco_metal_summary.rpt``).

Time and figures
----------------

On the candidate the stage took 79 s at four threads on a loaded machine
(``metal-only change took 79 s``), and ``make eco-trial`` 20 min, most of it
the GDS merge and the views. On the earlier layout the stage took 43 to 60 s,
and ran twice to the same DEF and netlist, byte for byte. The frozen check
gave:

==============  =====
figure          trial
==============  =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   11
==============  =====

The eleven nets are the four new nets, the two nets whose loads moved
(``_042821_``, ``_006803_``), the three tie nets that lost pins
(``spare_00_high``, ``spare_04_high``, ``spare_04_low``), the net of ``QN`` of
``hreadyout_q`` and the clock leaf.

Checks
------

=============  =======  ===================================================================
check          verdict  excerpt
=============  =======  ===================================================================
frozen         PASS     4 of 4 items passed; base layers, pins, pin order and outline each
                        with 0 changes
equiv          PASS     6 of 6 items passed; compared only with scan_en = 0, test_mode = 0
rtl            PASS     7 of 7 items passed; 1460 of 23465 compare points rest on 20000
                        random cycles (the correlator lanes' multipliers, as in 1.1)
structure      PASS     7 of 7 items passed
crossings      PASS     6 of 6 items passed; the three-stage acknowledge synchronizer is
                        taken by the existing ``synchroniser`` entry
routing        PASS     6 of 6 items passed; 0 of 66,664 signal nets open, 0 shorts, 0
                        rule violations
slack          PASS     36 of 36 items passed
electrical     PASS     13 of 13 items passed; worst slew 0.257 ns against 0.32 at SS
drc            PASS     3 of 3 items passed; 258 rules on 81 of the 405 windows, no judged
                        marker, and the 39,621 markers of the 17 rules that stock blocks
                        break are not judged; the GDS holds every wire and cell of the DEF
lvs            PASS     7 of 7 items passed; asap7 has no LVS deck, so the GDS's metal and
                        vias were traced to the cells' pins
=============  =======  ===================================================================

Failures on the way
-------------------

The first runs of the stage, on a copy of the 1.1 layout with spares added by
hand, stopped with ``[ERROR ODB-0370] Attempt to disconnect term A of
dont_touch instance spare_00_inv_0``. The spares, their ties and the tie nets
are dont_touch so that no repair takes them, so the stage now lifts the mark
only for its own edit and sets it back.

To see that the checks follow the change, the equivalence check was also run
on the candidate's own netlist against the changed RTL. It failed as it must:
``321 of 7724 registers' next states differ from the synthesised netlist:
u_registers.write_pending, u_config_sync.hold[0], ...``, and the new register
``u_config_sync.ack_sync`` had no partner. The two damaged patches of
``make eco-metal-cases`` stop the stage before it writes a database:
``_065033_/A is on net _006803_, not on _042821_`` and ``net _042821_ has 2
drivers after the patch``.

Not checked
-----------

The locked testbench was also run on the changed RTL, in a sign-off run of its
own (``--only bench``). Its twelve runs passed, with the refresh of 644,921
cycles and the latency of 16 cycles of release 1.1. No test of the bench aims
at either change, so that run shows only that nothing else broke. Gate-level
simulation, power, IR drop, antennas, clocks, port budgets and the other
timing checks were not run on the trial. The spare flip-flop is on no scan
chain, so the third stage is not reached by scan. The trap of DRT-1231 on
untouched nets was not met, and the stage has no retry for it.
