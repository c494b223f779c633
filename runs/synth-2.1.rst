synth-2.1: synthesis seeds and the outline's area
=================================================

The first synthesis of the release 2.1 sources started placement at 54.76%
(7,637.3 um2 of cells), over the floorplan check's 54.5%, although the change
adds two constant adders, seven flip-flops and a few gates. Release 2.0's
sources had started at 54.36%. The interpolator grew by 1,173 logic cells and
the correlator, whose RTL did not change, by 429; the worst path of the
synthesis estimate moved from the correlator's lanes to the FIR products
(``fir_coef`` to ``fir_product_re``, -127 ps against -95 ps).

Synthesis draws the order in which it meets the gates from its seed, and any
change of the text draws it anew. The sources were built from seeds 0 to 5,
unchanged otherwise (area with the four SRAMs, from the ``FLOW-040`` line):

=====  ==========  ======  ===============
seed   area (um2)  cells   estimated miss
=====  ==========  ======  ===============
0      20,914.2    54,150  78 ps
1      20,771.0    52,295  76 ps
2      20,786.8    52,396  112 ps
3      20,896.2    53,711  34 ps
4      20,857.1    53,392  63 ps
5      20,774.9    52,465  86 ps
=====  ==========  ======  ===============

Seeds 1 and 5, the smallest, were laid out through the ECO stage (flow's own
figures, SS unless named):

=====  ==========  ====================  ===========  ===========
seed   start       global placement      routed WNS   hold at FF
=====  ==========  ====================  ===========  ===========
1      54.39%      -97.1 ps, -11,832 ps  +18.7 ps     +10.4 ps
5      54.40%      -56.9 ps, -336 ps     +22.9 ps     +10.3 ps
=====  ==========  ====================  ===========  ===========

The change review then added the ID revision, which drew the cells anew
again: seed 5 grew to 20,816.2 um2 (54.51%) and seed 1 to 20,951.6 um2. A
fixed seed therefore does not hold from one text to the next. Synthesis now
builds the sources from eight seeds and keeps the build with the least area
(``tools/README.rst``). For the sources of commit f6675fe:

=====  ==========  ======
seed   area (um2)  cells
=====  ==========  ======
0      20,839.8    53,105
1      20,951.6    54,489
2      20,949.1    54,354
3      20,883.0    53,723
4      20,793.2    52,532
5      20,816.2    52,603
6      20,777.0    52,553
7      20,796.0    52,619
=====  ==========  ======

Seed 6 was kept. Laid out (run route-2.1), it started at 54.41% (7,500.1 um2),
placed at -78.0 ps (TNS -581 ps), and after the ECO stage gave +26.2 ps of
setup at SS and +10.0 ps of hold at FF on the flow's extraction, against
+24.0 ps for release 2.0. Detailed routing ended with no violation. The cost
is eight syntheses in place of one, about 2.4 minutes at 8 threads.

Not done: no seed above 7 was tried, and the seeds were not judged on timing,
since every build laid out so far met the clock after routing and the area is
the binding limit.
