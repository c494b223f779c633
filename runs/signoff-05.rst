signoff-05: a whole run stopped after one miss
==============================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean checkout of
commit 40be2ad: the layout with the port buffers beside the input pins and the
SRAMs as empty cells in the GDS, the hand-off views and the whole sign-off
command. The run was stopped after 64 minutes, once gatesim had passed, with
drc, mutants, rtl and faults still running, because the layout had to change
for the miss below. Its ``runs/signoff.csv`` was not kept.

Of the checks that ended, 21 passed and one failed:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 977 s
           fail slew/func/SS: 2 pins over; worst u_interp.stage_weight[2][3][8]$_DFF_P_/SE 0.3278 ns (at most 0.32), u_interp.stage_weight[2][2][2]$_DFF_P_/SE 0.3275 ns (at most 0.32)
           fail slew/shift/SS: 2 pins over; worst u_interp.stage_weight[2][3][8]$_DFF_P_/SE 0.3278 ns (at most 0.32), u_interp.stage_weight[2][2][2]$_DFF_P_/SE 0.3275 ns (at most 0.32)

Both pins hang on one leaf of the scan enable tree, an ``INVx2`` driving 14
scan enable pins. The flow's slew repairs run with the constraints of both
modes loaded, and ``scan_en`` is held constant in each of them (0 in func, 1 in
shift). The repair passes over a constant net, so the tree was last sized on
the estimated wires of an earlier stage, and the extracted wires took the leaf
8 ps over the limit. The sign-off command times slew on constant nets too.

The ECO stage now lifts the case analysis of ``scan_en`` in both modes, repairs
slew and capacitance on the extracted wires with the flow's margins, and
restores it before the hold repair (``flow/eco.tcl``). On the same routed
database that repair found the two violations and resized the two drivers, and
``signoff run --only electrical`` on the result passed 13 of 13 items. The
setup and hold figures of the flow's own report did not move (+34.0 ps setup
and +27.6 ps hold at SS, +10.3 ps hold at FF).

The checks that passed before the stop, with the run's times: rebuilt (8 of
8, the committed views equal the views just built), size, design, structure,
bench, crossings, grid, coverage, placement, macros, equiv, lvs (the SRAMs
taken as black boxes), parasitics, slack (36 of 36), corners, constrained,
exceptions, clocks, sdc, power, routing, ir and gatesim.
