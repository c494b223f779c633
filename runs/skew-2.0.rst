skew-2.0: the core_clk skew of the 869 ps layout
================================================

The skew among the core_clk registers rose from 21.9 ps in release 1.1
(signoff-08) to 27.4 ps in release 1.2 (signoff-09), and the routed trial
build of the release 2.0 RTL at 869 ps had 35.7 ps. The cause was separated on
that trial build, each experiment starting from its placed database
(``9_scan_stitch.odb``) and changing one thing in the clock tree stage, and the
stage was then changed and the build laid out again through routing.

Measure
-------

The skew is the spread of the insertion delays of the 6,927 core_clk registers,
the SRAMs apart, each taken midway between its early and late arrival at SS.
On a routed database it is the figure of ``make clock-tree``. The same figure
on the routed database of release 1.2 is 27.4 ps, as in signoff-09. At the
clock tree stage it was taken on the placement estimate, with the stage's wire
values for the clock, on copies of the database written after the tree was
built, after the bank gates joined it, after their buffers climbed, after the
tree was legalized and at the end of the stage.

Experiments
-----------

Skew at the end of the clock tree stage, on the trial build's placed database:

==============================================  ==========  ==========================================
change against the stage as it stands           skew (ps)   what it shows
==============================================  ==========  ==========================================
none                                            29.3        9.7 after the tree, 12.9 after the climb,
                                                            29.0 after legalization
bank gates left on their leaf nets, as in 1.1   25.2        the climb adds 4.1 ps, but SRAM pins +94
                                                            to +135 ps, 4,311 hold buffers, setup -4.0
spare cells removed from the copy               28.6        the islands are no obstacle to the tree
spare cells unfixed in the copy                 28.8        the same
input buffers left where the placer put them    29.3        the input buffers do not matter
unit regions removed from the copy              13.5        legalization adds 0.6 ps instead of 16.1
tree cells inside a unit region join its group  13.5        the fix
fix, with the smallest buffer as the bank tap   11.1        25.4 ps routed, SRAM pins +10 to +29 ps
fix, bank taps climbed to the root net          11.1        SRAM pins 69 to 180 ps early, the whole
                                                            tree 14 ps later, setup -0.7 ps
fix, smallest tap and a late target of 20 ps    11.2        23.7 ps routed, setup +15.0 ps
==============================================  ==========  ==========================================

Where the gated branches stand in the run without a change (ps, insertion delay):

=================================  =========  ==============  ================  ===========
branch behind                      registers  after the tree  after legalizing  routed
=================================  =========  ==============  ================  ===========
``u_extractor.u_pipeline_gate``    584        328.3 - 330.1   349.5 - 357.3     329.9 - 337.4
``u_detector.u_state_gate``        752        331.2 - 333.7   335.5 - 342.3     318.3 - 325.1
``u_interp.u_pipeline_gate``       2,928      326.6 - 335.1   328.3 - 341.8     309.4 - 321.8
``u_config_sync.u_copy_gate``      320        327.7 - 333.5   329.6 - 336.1     301.8 - 314.4
all core_clk registers             6,927      326.6 - 336.3   328.3 - 357.3     301.8 - 337.4
=================================  =========  ==============  ================  ===========

The same steps on the placed database of release 1.2, with its 941 ps
constraints, reproduce that release's clock tree stage exactly:

==================================================  ==========  ==========
tree steps on the release 1.2 placement             at CTS      routed
==================================================  ==========  ==========
as released                                         15.9        27.4
bank gates on their leaf nets                       15.8        24.9
leaf nets, no spare cells, input buffers unplaced   17.1        27.2
==================================================  ==========  ==========

Cause
-----

The unit regions of the extractor, the detector and the register file hold
their members, and the legalizer keeps every other cell out of them. The tree
builder placed the extractor's and the detector's clock gates and the buffers
of their branches inside these regions, next to their registers, and balanced
the tree there (9.7 ps). The legalization that follows the tree then moved the
tree cells inside the regions out to the region edges, up to 10 um, and the
extractor's whole branch arrived 18 ps after the register mean, the detector's
3 ps. Removing the regions from a copy takes this away alone. The regions and
this legalization are older than release 1.1, so this is not what changed in
release 1.2, but on the trial's placement it is most of the skew.

Of the three changes of release 1.2, neither the spare islands as obstacles nor
the placed input buffers move the skew. The climb adds 4.1 ps on the trial's
placement at the clock tree stage and 2.5 ps routed on release 1.2's, because
the bank buffer's input, hung on a net near the root after the tree was
balanced, makes every register below that net later. With release 1.1's tree
steps on release 1.2's placement the routed skew is still 27.2 ps, so the rise
from 21.9 ps follows the placement itself, which the spare islands fixed ahead
of global placement changed. The layout of release 1.1 was not built again, so
that last step rests on elimination.

Fix
---

After the climb and before the tree is legalized, each tree cell (buffer or
clock gate) that overlaps a unit region joins that region's group, so that the
legalizer keeps it inside, next to where the tree was balanced. The repairs
release and restore the groups by name, so the cells stay members through
routing. 112 tree cells join, and no cell is added or removed.

A smaller bank tap took the climb's 2.4 ps off at the clock tree stage but
nothing after routing, and put the SRAM pins about 20 ps later with 243 more
hold buffers on the bank inputs, so it was not kept. ``BANK_CLOCK_LATE_TARGET``
stays at 40 ps.

Before and after
----------------

``make final`` and ``make clock-tree`` on the trial build, before with the
stage of release 1.2, after with the fix. Slack comes from the flow's own
reports (CTS on the placement estimate, route and ECO on extracted wires).

=============================================  ==================  ==================
figure                                         before              after
=============================================  ==================  ==================
register skew at CTS, SS (ps)                  29.3                13.5
register skew routed, SS / FF (ps)             35.7 / 22.9         25.3 / 15.5
insertion delay at CTS, SS, mean (ps)          335.5               331.0
insertion delay routed, SS, mean (range)       317.3 (301.8 -      315.0 (300.5 -
                                               337.4)              325.8)
insertion delay routed, FF, mean (ps)          195.2               194.5
SRAM clock pins after the mean, routed SS      -17.0 to +6.6       -14.2 to +10.5
port registers about the mean, routed SS       -5.2 / +1.4         -2.4 / +5.9
hold buffers in the block, CTS / final         3,717 / 5,927       3,666 / 5,990
hold buffers on the 208 bank inputs            1,317               1,353
setup SS, CTS / route / ECO (ps)               +7.8 / +18.5 /      +2.8 / +18.1 /
                                               +18.5               +18.1
hold FF, CTS / route / ECO (ps)                +9.9 / +9.9 /       +10.0 / +7.7 /
                                               +10.0               +10.3
clock slew at TT, registers' clock pins (ps)   32.9                31.2
input buffers from their pins (um)             1.2 to 1.6          1.2 to 1.6
router DRC markers, antenna violations         0, 0                0, 0
=============================================  ==================  ==================

From ``make clock-tree`` after the fix, at SS::

    clock       sinks            count      min     mean      max     skew    below    above
    core_clk    registers         6927    300.5    315.0    325.8     25.3        -        -
    core_clk    srams                4    300.8    311.9    325.5     24.7        -        -
    core_clk    port registers     116    312.6    315.4    320.9      8.4     -2.4     +5.9

What is left after routing lies in the two small branches of the crossing
copies: the configuration copy's branch arrives early (300.5 to 312.0 ps) and
the status copy's late (308.9 to 325.8 ps). Both were on time at the clock tree
stage, so the rest is the difference between the placement estimate and the
routed wires.

Setup at SS after routing is 0.4 ps lower than before. The worst path moved
from the extractor's input register ``in_im`` into ``pilot_triple_im``, whose
late branch had helped it, to a twiddle product inside correlator lane 0
(``sin_q`` to ``im_sin``), whose launch and capture both hang on the lane
gate's branch, 3.5 ps wide. At the clock tree stage setup is 5 ps lower, on the
synchronized reset into the configuration copy, and routing recovers it. The
stage's own skew report counts the clock gates' pins as sinks and reads about
230 ps before and after.

Inside the trees the largest slew at TT is 64.9 ps (59.7 before), at the
second level of the fabric_clk tree and at the input of bank 2's gate. The
sign-off limit of 60 ps applies at the registers' clock pins.

Not run: the sign-off command on either layout, so the sign-off's own skew,
slack and clock slew figures are not given. The TT slew comes from a separate
session on the same extraction, not from the sign-off. The layout of release
1.1 was not rebuilt. Every figure rests on the typical-only SRAM model.
