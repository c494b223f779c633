eco-1.3: the metal-only change of release 1.3
=============================================

Release 1.3 adds CTRL[3] OFFSET_HOLD and the ID revision 0x02 to the layout of
release 1.2 by connecting spare cells in the metal layers
(``eco/release-1.3.txt``, ``flow/eco_metal.tcl``). The base was laid out again
from commit 87a23e0 by ``make base``; its final DEF has the sha256 of release
1.2's (``make check-base``: PASS, 97b3878d...). The figures below are the
stage's own, from ``build/place/reports/eco_metal_*`` of the development build
at commit 2cdd9a7, on the flow's extraction at 8 threads.

Record
------

======================================  ==========================================
item                                    figure
======================================  ==========================================
spares taken into use                   20 of 1,121 (table below)
cells added, removed, resized, moved    0, 0, 0, 0 of 574,813
nets routed again                       52: the touched nets; no other net's wire
                                        length changed (one other net's route
                                        changed, below)
wire length added                       611.05 um
stage time                              66 s (47 to 83 s over the trials)
detailed routing stopped with DRT-1231  no
======================================  ==========================================

=======  ===============================================  ================================
island   spares                                           function
=======  ===============================================  ================================
00       SDFHx1 x2, AOI22, NOR2, BUFx4 x2                 holding bit, core copy, delay
01       SDFHx1, AOI22, INVx2 x2, NAND2 x2, OAI21         register bit, read data, ID[9]
02       BUFx4 x2                                         delay to the core copy
03       TIELO                                            ID[8]
08       INVx2                                            to the detector
28       BUFx4                                            to the detector
51       NOR2, INVx2                                      hold term
=======  ===============================================  ================================

The sign-off's frozen check counts 53 nets routed again. The project's own
comparison of the base's and the variant's final DEFs (``scripts/def_net_diff.py
BASE VARIANT build/place/eco_nets.txt``, on the build of the release run of
f56d059) finds 53 nets added or changed: the 19 new nets and 33 of release
1.2's whose connections or routes changed, which are the stage's 52, and
``net2262``, which the stage did not touch. The router moved one vertical M3
jog of that net, at (36.5, 18.7) um, about 3 um north of island 00, 0.144 um
to the west:
its M2 wire grew and its M4 wire shrank by 0.144 um each, and it has one M3-M4
via fewer. Its wire length is unchanged, so the stage's report, which compares
each net's length and not its shapes, counted it with the untouched nets. By its place, the moved jog lies in the
DRC window of column 3, row 1, which island 00's new nets also cross and which
is not among the 15 windows of the change left undrawn (``runs/drc-draws.rst``,
"Release 1.3").

Each flip-flop took the leaf of its own clock whose nearest register is
closest: the register bit ``spare_01_sdff_0`` clknet_leaf_10 of the register
file's gate (5.40 um), the holding bit ``spare_00_sdff_0`` clknet_leaf_12 of
fabric_clk (1.30 um), and the core copy ``spare_00_sdff_1`` clknet_leaf_2 of
the copy's gate (0.92 um).

Slack
-----

The stage's timing before and after, on the flow's extraction (ps):

============  ==============  ==============  ==============  ==============
scene         setup before    setup after     hold before     hold after
============  ==============  ==============  ==============  ==============
func SS       +26.0           +26.0           +26.7           +26.7
func FF       +311.5          +311.5          +10.3           +10.3
shift SS      +4,834.1        +4,834.0        +26.7           +26.7
shift FF      +4,876.7        +4,876.6        +10.3           +10.3
============  ==============  ==============  ==============  ==============

Hold at FF on the new flip-flops' paths, the worst path into and out of each
(``eco_metal_paths.rpt``):

==================  =============================================  ========
flip-flop           path                                           slack
==================  =============================================  ========
spare_01_sdff_0     from ``u_registers.coef[69]`` (scan input)     +25.5
spare_01_sdff_0     to ``u_registers.coef[76]`` (scan input)       +27.7
spare_00_sdff_0     from ``u_config_sync.hold[159]`` (scan input)  +15.2
spare_00_sdff_0     to ``u_config_sync.hold[63]`` (scan input)     +20.3
spare_00_sdff_0     to ``spare_00_sdff_1``, shift mode (data pin)  +29.3
spare_00_sdff_1     from ``u_config_sync.core_value[127]``         +17.4
spare_00_sdff_1     to ``u_config_sync.core_value[31]``            +46.0
==================  =============================================  ========

The longest new path, from the core copy over the west side to the detector's
``result_valid_q[0]``, has +155.7 ps of setup at SS.

Scan
----

The three flip-flops joined chain 0, each between two flip-flops of its own
leaf. The stage walked the chains from the scan inputs again: 968, 965, 965,
965, 965, 965, 965 and 965 flip-flops, spread 0.31%, with chain 0's lockup
latch as before (``build/place/scan_chains.csv``).

Trials
------

The first list, on the release 1.2 build, put the holding bit on
clknet_leaf_0 of fabric_clk, whose nearest pin was the input of the buffer
that feeds clknet_leaf_12, and its chain neighbour on clknet_leaf_12 then
missed hold by 48.3 ps at SS and 33.3 ps at FF. The stage now measures to
registers only. The next list met hold in the functional mode, but in shift
mode, where both clocks are the tester's, the core copy's data pin missed by
37.4 ps, timed from the holding bit that is clocked about 70 ps earlier at FF;
four spare buffers on the way mend it. That list held the holding bit and the
core copy complemented, and the sign-off's equiv check found no partner for
either among the synthesized registers (``u_config_sync.hold[319]`` and
``core_value[319]``), so that 99 registers behind them in the detector, and
two of the interpolator's, were left unproved. In the list of record every
flip-flop holds its register's own value, and equiv passed (6 of 6 items,
``--only equiv`` on the development variant).
