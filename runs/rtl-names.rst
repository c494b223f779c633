rtl-names: register names for the rtl check
===========================================

Run signoff-06 ended SIGNOFF FAIL in its rtl check, which found no partner by
name for 798 register bits of eight interpolator arrays. Release 1.0 passed
with those arrays under ``[[retimed]]``, although synthesis had not moved them.
The entry is now gone, and synthesis names those bits as the check does.

Cause
-----

The check reads the sources a first time as written. When that reading does
not settle the comparison, it reads them a second time with Yosys's coarse
optimization and memory mapping. The second reading joins the rows of an array
that only constant indexes reach into one word and names each bit by its first
index and its place in that word, so ``derot_term_im[0][1][28]`` becomes
``derot_term_im[0][28]``. Synthesis named the same bits by element. The folders
under ``rtl/`` in each run's output show which readings a run made.

==============================  ===============  =================  ===========================
layout (final DEF)              readings         result             points on random cycles
==============================  ===============  =================  ===========================
before the port buffers         first only       PASS, 773 s        1,411 of 23,471
(DEF 47e47d3c)
signoff-05, commit 40be2ad      first, second    stopped before     \-
                                                 the check ended
signoff-06, commit addbf54      first, second    FAIL, 798 bits     \-
                                                 without a partner
signoff-06 with the narrowed    first, second    PASS               1,864 of 21,038
``[[retimed]]`` entry
signoff-06, run again today     first, second    FAIL, as above     \-
this layout (commit 010fc8d)    first only       PASS, 764 s        1,465 of 23,458
==============================  ===============  =================  ===========================

All the layouts of the first five rows come from the same synthesized netlist
(sha256 ``219e47e4...``). The check left its first reading on every layout
that has the buffers beside the input pins (commit 40be2ad on), and stayed with
it on the layout before them. The first and the fifth row were run again today
with ``signoff run ... --only rtl``, and each repeated its earlier outcome. The
check does not report why it leaves its first reading, and neither the
synthesized netlist nor the register names differ between those layouts. The
buffers beside the inputs are the only change that the runs tie to it. That is
as far as the cause was followed.

Fix
---

Synthesis now reads arrays by row and bit and keeps every register under the
name in ``constraints/registers.txt`` (``tools/README.rst``). The list is
written by ``make register-names``: a synthesis that names every register by
element, and ``scripts/register_names.py``, which gives the bits of the eight
arrays their joined names. Element 0 is the most significant word, as in a
packed array, and the names equal the 798 that the check of signoff-06 listed
as having no partner. ``make register-names`` reproduced the committed list
exactly. Synthesis fails when the list and the netlist part: with one name of
the list spelled by element, it stopped with::

   Warning: [SEQ-014] 1 registers of the netlist are not in the list: u_interp.derot_term_im[0][58]
   /var/cache/quemado/exp/registers_bad.txt is out of date: make register-names

The new names change synthesis, which now reads some arrays as memories:

=================================  ============  ============
figure                             before        after
=================================  ============  ============
cells                              51,879        50,814
registers                          7,720         7,720
area (um2)                         20,714.6      20,610.5
worst slack, ideal clocks (ps)     -120.3        -186.9
SS setup in the flow after ECO     +34.0         +24.1
FF hold in the flow after ECO      +10.3         +10.0
=================================  ============  ============

Both equivalence proofs passed on the new netlists (synthesized against the
sources, placed against synthesized). With no ``[[retimed]]`` entry the rtl
check passed 7 of 7 items in 764 s on the first reading alone, with 1,465 of
23,458 compare points on random cycles, all of them registers whose next state
the proof left undecided (multiplier and adder outputs). The slack and
electrical checks passed on the same layout.
