mutant-proofs: the five surviving mutants
=========================================

The sign-off mutants check was run alone twice on the frozen sources, once with
its default draw (858 s at 4 jobs) and once with ``--seed 2`` (1,412 s). Both
passed their bars. Five mutants survived, one in the default draw and four in
the second. All five lie in the delay-profile correlator and the echo detector.

=======  ======  =======  =====================================================
draw     number  class    change
=======  ======  =======  =====================================================
default  100     control  ``run_done`` stuck at 1 for ``run_re`` of lane 0
                          (``correlator_lane.sv`` line 90), so that register
                          loads on every lane clock edge
seed 2   14      all      ``pass_on`` stuck at 1 at the enable of the lane
                          clock gate (``u_correlator.u_lane_gate``)
seed 2   29      all      ``group_valid_q`` reset to 1 instead of 0
                          (``echo_detector.sv`` line 196)
seed 2   96      control  ``pass_start`` inverted as the load condition of
                          ``u_detector.pass_channel_q`` only
                          (``echo_detector.sv`` line 160)
seed 2   108     control  bit 2 of the reset value of
                          ``u_correlator.power_base`` inverted, so it resets
                          to 4 (``profile_correlator.sv`` line 341)
=======  ======  =======  =====================================================

Each mutant is a patch of the sources in ``tests/cases/mutant_DRAW_NUMBER.patch``.
The patch of mutant 100 adds a lane input so that only lane 0 and only
``run_re`` change, as in the drawn mutant. Two more entries run beside the
survivors in every target: ``none``, the unchanged sources, which must pass,
and ``default_90``, a mutant that the workload test kills (``bin_valid_q``
stuck at 0), which must fail.

Targets
-------

Every target takes the mutants in ``MUTANTS`` and writes into
``$(BUILD)/mutant-formal`` or ``$(BUILD)/mutant-lockstep``. A copy of the
sources is patched for each mutant, and every module in the copy is renamed
with the suffix ``_mutant`` (``scripts/mutant_copy.py``), so that the copy and
the unchanged sources can be read side by side.

=======================  ====================================================  ==============================
target                   method                                                passes when
=======================  ====================================================  ==============================
``mutant-lockstep``      the testbench drives the unchanged block, and the     every run passes and no output
                         mutated block is bound inside it with the same        differs in any cycle
                         inputs (``scripts/mutant_lockstep.sv``)
``mutant-miters``        Yosys writes one AIGER miter of the correlator and    ABC proves the miter
                         the detector against their mutated copies
                         (``scripts/mutant_miter.tcl``), and ABC's
                         ``dprove`` runs on it
``mutant-induction``     k-induction of the same pair in SymbiYosys, with the  the induction proves every
                         twin registers merged and the mutant's own            assertion, and the pass rules
                         invariants (``tests/mutants/``)                       are proved where it uses them
``mutant-pass-rules``    property-directed reachability (ABC ``pdr``) of the   the rules are proved
                         correlator alone, for the rules that some invariants
                         assume (``tests/mutants/correlator_pass.sv``)
``mutant-proofs``        the equivalence checker on the synthesized block      the checker exits with 0
                         (``tools/mutants.mk``)
=======================  ====================================================  ==============================

The runs of this record were made with these commands:

.. code-block:: sh

   make -k mutant-lockstep THREADS=1 MUTANTS="none default_100 seed2_14 seed2_29 seed2_96 seed2_108 default_90"
   make -k mutant-miters MUTANTS=none
   make -k mutant-miters MUTANTS="default_90 seed2_108 default_100 seed2_14 seed2_29 seed2_96" MUTANT_MITER_BUDGET=480
   make mutant-pass-rules MUTANT_PASS_BUDGET=600
   make -k mutant-induction MUTANTS="none default_90 seed2_108 seed2_29 seed2_96 default_100" MUTANT_INDUCTION_BUDGET=600
   make -k mutant-induction MUTANTS=seed2_14

What the proofs assume
----------------------

The three formal targets work on the correlator and the detector joined as in
the block (``scripts/mutant_pair.sv``, ``LANES`` = 3). Every input of the pair
is free in every cycle: ``rst``, ``scan_en``, the symbol events, the core
configuration word, ``bank_gnt`` and ``bank_rdata``. A proof therefore holds for
any behaviour of the pilot banks, the arbiter and the extractor, and resets in
mid-pass are covered. Both copies start with every register at 0, which is the
start that the sign-off check uses. Other power-up states are not covered.

The lane clock gate is modelled as a clock enable. A lane register loads at a
core clock edge exactly when ``pass_on`` or ``scan_en`` is 1 at that edge
(``scripts/mutant_clock_gate.v`` and ``scripts/mutant_clock_enable.v``). This is
the behaviour of the latch-based gate cell, because its enable comes from a
core clock register and a block input. The scripts check that 16 registers in
each lane of each copy were turned into enabled registers.

The induction is at depth 2. Its base case searches the first 2 cycles from
the start, and its step assumes every assertion in 2 successive cycles and
proves it in the next.
The twin registers of the two copies are merged, which means that both copies
read the unchanged design's register and an assertion checks in every cycle
that the mutated copy's own register holds the same value. The registers that a
mutant may change (``tests/mutants/NAME.differs``) stay apart, and the
mutant's invariants (``tests/mutants/NAME.sv``) say when they may differ. The
outputs of the two pairs must be equal in every cycle. A proof therefore covers
traces of any length.

Results
-------

Lock-step simulation
~~~~~~~~~~~~~~~~~~~~

All twelve runs of the testbench were simulated for each entry on one thread,
5,284,290 core cycles in all. The testbench checks only the unchanged block,
which passed every run. The mutated copy is judged by the comparison of every
output at each falling edge of its clock. A register that a mutant changes was
counted in each cycle in which it differed from the unchanged one.

===========  =============  ==========================  ======================  =======
entry        time (1 core)  state that differed         output differences      verdict
===========  =============  ==========================  ======================  =======
none         52 s           none                        0                       pass
default 90   29 s           ``bin_valid_q`` 2,664       2,059,346 in 4 runs     fail
                            cycles, and the rest after
default 100  35 s           ``run_re[0]`` 4,863,569     0                       pass
seed 2 14    29 s           lane 0 products 232,109     0                       pass
seed 2 29    29 s           ``group_valid_q`` 312       0                       pass
seed 2 96    29 s           ``pass_channel_q`` 218,563  0                       pass
seed 2 108   32 s           ``power_base`` 226,240      0                       pass
===========  =============  ==========================  ======================  =======

The killed mutant differed in the runs ``test=offset`` (1,045,717 cycles),
``test=startup`` (700,398), ``test=overwrite`` (313,185) and
``test=workload`` (46). The situations that the arguments below name were
reached in every entry: a pass that starts one cycle after the previous one
ended, 11 cycles from ``pass_on`` to the first accumulate at the least, and
two core resets with a pass running and another queued. The trackers of
mutant 29 never differed, so the bench does not reach the case in which the
reset picks up a mark.

ABC miters
~~~~~~~~~~

The miter has 200 inputs, 4,826 latches and 146,936 AND nodes for the control.

===========  ================================  =================================
entry        AIG                               ``dprove``
===========  ================================  =================================
none         4,826 latches, 146,936 ANDs       proved in 264 s
default 90   2,528 latches, 74,785 ANDs        undecided at the 480 s budget
default 100  4,826 latches, 146,853 ANDs       undecided at the 480 s budget
seed 2 14    4,751 latches, 142,558 ANDs       undecided at the 480 s budget
seed 2 29    4,826 latches, 146,937 ANDs       undecided at the 480 s budget
seed 2 96    4,826 latches, 146,936 ANDs       undecided at the 480 s budget
seed 2 108   4,826 latches, 146,937 ANDs       undecided at the 480 s budget
===========  ================================  =================================

The control was proved by latch correspondence and one induction step::

   none: miter proved after 264 s
   Latch-corr (I= 49):   Latches =  5553. Nodes =  94854. Time =    27.22 sec
   K-step (K= 1,I= 47):  Latches =     0. Nodes =      0. Time =   221.60 sec
   Networks are equivalent.  Time =   263.25 sec

Every mutant stopped at the budget after the first bounded search found no
failing output in 19 frames. The killed mutant ends the same way, so this
method says nothing about the survivors. Its search looks only for registers
that are equal in every cycle, and no survivor has such a partner for the
register that it changes.

Induction with invariants
~~~~~~~~~~~~~~~~~~~~~~~~~

===========  ==============================================  =========================================
entry        result                                          what it rests on
===========  ==============================================  =========================================
none         proved in 1 s, 190 registers paired             nothing beyond the pairing
default 90   failed: the step is not inductive at            the killed mutant's ``bin_valid_q`` is 0
             ``u_correlator.bin_valid_q``, no trace          where the unchanged one is 1; a trace
             from the start in 2 cycles                      needs a whole group of pilot reads
seed 2 108   proved in 6 s                                   ``power_base_cleared_before_read``
seed 2 29    proved in 7 s                                   four invariants of the trackers
seed 2 96    proved in 6 s only under the pass rules,        two invariants of the pass channel, and
             which are not proved                            the pass rules
default 100  proved in 214 s only under the pass rules,      three invariants of the squarer operands,
             which are not proved                            and the pass rules
seed 2 14    undecided at the 1,200 s budget, base case      four invariants of each lane's products,
             passed, the step still in the solver            and the pass rules
===========  ==============================================  =========================================

The correlator's pass rules say that ``pass_start_q`` is 1 only with
``pass_on``, that any word, run or bin in the correlator's pipeline is there
only with ``pass_on``, and that a pass starts on an empty pipeline. ABC's
``pdr`` on the correlator alone stopped at the 600 s budget in frame 964, with
no proof and no counterexample::

   pass rules: undecided, exit 8 after 602 s

The lock-step simulation does not check these rules. A proof needs the
relation between the correlator's counters (``issue_group``, ``lane_base``,
``power_run`` and ``power_base``), so that ``pass_end_q`` cannot be set while
words are still in flight. That relation is not written yet.

Two checks show that the invariants carry the proofs. Both were run with
``MUTANT_PROPERTIES`` naming a folder with the changed files. With the
differing registers apart but without their invariant files, the step failed
for mutant 108 at ``u_correlator.pass_end_q``, ``u_detector.group_base_q`` and
``u_detector.group_high_q`` (5 s), and for mutant 29 at
``u_detector.result_center_q[0]`` (5 s). With the clause ``||
correlator_empty`` taken out of ``group_valid_after_reset``, the base case of
mutant 29 found a trace from the start to that assertion (4 s).

Why each survivor changes no output
-----------------------------------

Mutant 108. The two ``power_base`` registers part only at a reset, and while
they differ the correlator holds no pilot read, word, run or bin. The next
``pass_start_q`` clears both before anything enters the pipeline, so
``bin_first`` is never read while they differ
(``power_base_cleared_before_read``). This is proved.

Mutant 29. The two ``group_valid_q`` registers part only in the cycle after a
reset, while the correlator is reset too (``group_valid_after_reset``).
``low_any_q``, ``high_any_q`` and ``max_q`` can differ only until the next pass
start clears them (``trackers_cleared_at_start``), and a first or last position
is read only after a mark of the current pass has set its flag, which rewrites
it (``low_positions_unread``, ``high_positions_unread``). This is proved.

Mutant 96. The correlator changes ``pass_channel`` only at the edge that also
raises ``pass_start``. While pilots are read, the unchanged
``pass_channel_q`` holds that channel (``channel_taken_while_reading``), and
once a word is in flight both copies hold it (``channel_taken_before_words``).
``pass_channel_q`` is read only together with ``pass_end``, which comes after
the words. This is proved under the pass rules.

Mutant 100. ``run_re`` of lane 0 is squared only in the cycle after a
``run_done`` edge, at which both copies load it from the same accumulator
(``run_re_at_square``). The pass rules are needed because the lane clock must
be running at that edge. The operand and the square then agree wherever they
are used (``operand_re_at_square``, ``square_re_at_sum``). This is proved
under the pass rules.

Mutant 14. A word is in a lane's product pipeline only during a pass, when the
gate is open in both copies, so every stage that holds a word holds the same
one in both (``angle_with_word``, ``operands_with_word``,
``products_with_word``, ``rotation_with_word``). The step did not finish in
1,200 s. The lane products stay apart in this mutant, so the solver must show
two copies of each of the 12 lane multipliers equal, which the merged
registers spare it in the other proofs.

Equivalence checker
-------------------

``make mutant-proofs`` was not run again for this record. Its earlier runs on
the block, with the medium-effort netlist and both resets held for the first
8 cycles, proved the control in 70 s and ended with exit 2 (no answer) for
mutants 100, 108 and 96 and for the killed mutant 90 after 1,005 s to 1,061 s.
The checker looks for a relation between the registers of the two designs,
and each survivor is equal at the ports only through an invariant over several
cycles.

Open
----

Mutants 108 and 29 are proved. Mutants 96 and 100 are proved only under the
correlator's pass rules, which have no proof yet, and mutant 14 has no proof.
No survivor has a counterexample. The lock-step simulation reached the
situations that the arguments name without an output difference, so no test
of the testbench kills these mutants, and none was added. Every proof covers
the correlator and the detector with free inputs from a start of zeros, and
the equivalence checker was not run again.

Release 1.1
-----------

On the gated sources of release 1.1 the default draw of run signoff-08 left
one survivor, the same change as mutant 100 above (now number 101). The
``--seed 2`` draw was run alone on the same sources (``signoff run ... --only
mutants --seed 2 -j 4``, 1,534 s). It passed its bars with 28 of 30 (2 more
proved equivalent by the command) and 16 of 20 in control (2 more proved
equivalent), and left six survivors:

======  =======  =========================================================  ==================================
number  class    change                                                     answered by
======  =======  =========================================================  ==================================
14      all      ``pass_on`` stuck at 1 at the enable of the lane clock     the duty limit of ``make
                 gate, as mutant 14 of release 1.0.1                        gating-lockstep`` (100% against
                                                                            99%)
26      all      ``group_valid_q`` reset to 1, as mutant 29 above           the argument above, unproved here
92      control  ``multiply_count != 0`` stuck at 1 in the detector's       the duty limit (100% against 1%)
                 gate enable
96      control  ``req_seen`` stuck at 1 in the configuration copy's        the duty limit (50% against 15%)
                 gate enable
98      control  ``pass_start`` inverted as the load condition of           the argument above, unproved here
                 ``pass_channel_q``, as mutant 96 above
109     control  bit 2 of the reset value of ``power_base``, as mutant      the argument above, unproved here
                 108 above
======  =======  =========================================================  ==================================

Mutants 14, 92 and 96 hold a clock gate open in cycles where nothing behind it
changes, so no output can differ and only the power does. The gating tests now
bound every gate's enable duty on the workload (``tests/gating/duty_limits.txt``),
and each of the three fails that bound as a broken version of ``make
gating-cases``. The other three are the changes of release 1.0.1 at new
numbers; the proofs above were made on the sources of 1.0.1 and were not run
again on the gated sources.

Release 1.2
-----------

The three survivors of the ``--seed 2`` draw of release 1.1 that repeat changes
of 1.0.1 (26, 98 and 109) were proved again on the gated sources, which are the
sources of release 1.2. The patches of 1.0.1 no longer fit them, because the
detector's registers moved to the gated clock. The patch of mutant 96 fails and
that of mutant 29 applies only with fuzz. Each mutant of this draw therefore has
its own patch, differing registers and invariants in
``tests/mutants/release11_seed2_NUMBER.*``. Two mutants of the same draw that
the testbench kills serve as controls beside ``default_90``:

======  =======================================================  ==================
number  change                                                   killed by
======  =======================================================  ==================
108     the next value of ``u_detector.quotient_valid_q`` stuck  ``test=registers``
        at 1 (``echo_detector.sv`` line 401)
110     ``pass_start`` inverted as the load condition of         ``test=offset``
        ``u_detector.high_first_q`` only (line 257)
======  =======================================================  ==================

The detector now has a clock gate of its own (``u_detector.u_state_gate``). The
pair passes ``scan_en`` to the detector, and the formal scripts turn its 72
state registers, the words of its channel tables included, into enabled
registers as they do for the lanes. They check 240 enabled registers in the two
copies. The memories are mapped before this, because the detector keeps its
channel tables on the gated clock. With these scripts the miter of the
unchanged sources was proved in 291 s.

The runs were made with these commands:

.. code-block:: sh

   make -k -j4 mutant-induction MUTANT_INDUCTION_BUDGET=600 \
       MUTANTS="none release11_seed2_26 release11_seed2_98 release11_seed2_109 default_90 release11_seed2_108 release11_seed2_110"
   make mutant-pass-rules MUTANT_PASS_BUDGET=900
   make mutant-miters MUTANTS=none MUTANT_MITER_BUDGET=480
   make -k -j3 mutant-lockstep THREADS=1 \
       MUTANTS="none release11_seed2_26 release11_seed2_98 release11_seed2_109 release11_seed2_110"

=============  ======================================  ======  ========================================
entry          induction                               time    lock-step simulation
=============  ======================================  ======  ========================================
none           proved, 190 registers paired            11 s    0 output differences, pass
seed 2 109     **proved**                              10 s    ``power_base`` differed 226,240 cycles,
                                                               0 output differences
seed 2 26      **proved**                              29 s    ``group_valid_q`` differed 312 cycles,
                                                               0 output differences
seed 2 98      **argued**: proved only under the pass  9 s     ``pass_channel_q`` differed 218,561
               rules, which are undecided                      cycles, 0 output differences
default 90     failed, the step is not inductive at    10 s    not run
               ``bin_valid_q``
seed 2 108     failed, with a trace from the start at  7 s     not run
               ``quotient_valid_q``
seed 2 110     failed, the step is not inductive at    8 s     37,582 output differences in
               ``high_first_q``                                ``test=offset``, fail
=============  ======================================  ======  ========================================

Each lock-step entry simulated the twelve runs of the testbench, 5,123,148 core
cycles, in 37 s to 51 s on one thread. The situations of the arguments were
reached as before: a pass one cycle after the previous one, 11 cycles from
``pass_on`` to the first accumulate, and two core resets with a pass running and
another queued. The pass rules were again undecided::

   pass rules: undecided, exit 8 after 901 s

ABC's ``pdr`` had reached frame 1,174 when the budget stopped it.

Mutant 109 rests on ``power_base_cleared_before_read`` alone, as mutant 108 of
1.0.1 did. The correlator has no new gate, so the proof carried over unchanged.

Mutant 26 needed more than in 1.0.1. Its ``group_valid_q`` is an enable term of
the state gate, so in the cycle after a reset the mutated detector gets one
clock edge that the unchanged one does not. The divider stages
(``divide_channel_q``, ``divide_error_q``, ``quotient_channel_q`` and
``quotient_q``) load at every edge of that clock, so they can differ as well.
They are read only with their valid bit, and both copies load them in the cycle
that sets it (``divider_taken_when_valid``, ``quotient_taken_when_valid``).

Mutant 98 loads ``pass_channel_q`` at the next edge of the gated clock after the
start, which the threshold multiply gives in the following cycle
(``channel_taken_after_start``). With the invariants of 1.0.1 alone the step
failed at ``channel_taken_before_words``. The proof still assumes the pass rules.

The invariants were seen to carry the proofs, each run with
``MUTANT_PROPERTIES`` naming a folder with one change:

==================================================  ==============================================
change                                              result
==================================================  ==============================================
mutant 109 without its invariant file               step fails at ``pass_end_q`` and
                                                    ``group_base_q`` (11 s)
mutant 26 without the two divider invariants        step fails at ``offset_samples_q`` (17 s)
mutant 26 without ``|| correlator_empty`` in        trace from the start to that assertion (9 s)
``group_valid_after_reset``
mutant 98 without ``channel_taken_after_start``     step fails at ``channel_taken_before_words``
                                                    (11 s)
==================================================  ==============================================

Mutants 109 and 26 are proved on the gated sources. Mutant 98 is proved only
under the correlator's pass rules, which are still undecided. The counter
relation that they need is not written yet. Every proof starts from all
registers at 0 and takes both clock gates as clock enables, and the equivalence
checker was not run. ``default_100`` (survivor 101 of the default draw of 1.1)
was also run once with the new scripts and was again proved only under the pass
rules (192 s).

Release 2.0
-----------

The squarers of release 2.0 split each square at its bytes (specification,
"Release 2.0"), so the correlator's ``operand_re`` and ``operand_im`` are
replaced by ``byte_squares_re``, ``byte_cross_re`` and their ``_im`` twins.
Every patch of the survivors still applies to these sources, those of the
detector and of ``power_base`` with a line offset, so none was refreshed.

``make mutant-proofs`` was run on commit 488a03d, which holds the squarers'
change, with the survivor of the default draw (101 in signoff-08 and
signoff-10, patch ``default_100``) beside the three survivors of release 1.1
that the target takes by default:

.. code-block:: sh

   make -k mutant-proofs THREADS=4 \
       MUTANTS="none default_100 release11_seed2_26 release11_seed2_98 release11_seed2_109"

Each entry was synthesized at medium effort and checked with both resets held
for the first 8 cycles, within the 1,200 s budget.

=============  ==============  ==============================  ======
entry          netlist cells   verdict                         time
=============  ==============  ==============================  ======
none           54,554          equivalent, exit 0              48 s
default 100    54,458          no answer, exit 2               984 s
seed 2 26      54,410          no answer, exit 2               989 s
seed 2 98      54,505          no answer, exit 2               971 s
seed 2 109     54,579          no answer, exit 2               988 s
=============  ==============  ==============================  ======

The four mutants end as the survivors of 1.0.1 did. The equivalence checker
used up its budget in the search for a relation between the registers of the
two netlists and found none, so it gave no answer either way.

Before the twiddle copies of the lanes and the registered dividend of the
divider were dropped from the plan (review items S1 and S2), the same five
entries gave the same verdicts on sources with all three changes: the control
in 43 s, the four mutants with exit 2 after 940 s to 973 s.

The invariants of mutant 100 (``tests/mutants/default_100.sv`` and
``.differs``) named ``operand_re``, so its induction stopped at elaboration on
these sources. They now name ``byte_squares_re`` and ``byte_cross_re`` in its
place (``byte_products_at_square``). With them the miter is built, 188
registers paired and 4 left to the invariants, and the base case passes, but
the step fails after 4 s at ``u_detector.result_center_q[0]``
(``make mutant-induction MUTANTS=default_100`` on 488a03d). So mutant 100 has
no induction proof on the sources of 2.0, and why the step now fails in the
detector was not found.

The lock-step simulation of mutant 100 ran again on 488a03d
(``make mutant-lockstep MUTANTS="none default_100"``): over the twelve bench
runs, 5,626,770 core cycles, ``run_re[0]`` differed in 5,158,755 cycles and no
output differed in any cycle; the unchanged entry ``none`` differed nowhere.
The situations that the argument above names were reached: a pass one cycle
after the previous one, 11 cycles from ``pass_on`` to the first accumulate,
and two core resets with a pass on and another queued. The miters and the
other inductions were not run again.

On the sources of release 2.1 (commit 2698c26) the drawn survivor is number
102, the same change as mutant 100, which ``tests/cases/mutant_default_100.patch``
still makes. Its induction (``make mutant-induction MUTANTS=default_100``)
pairs 189 registers and leaves 4 to the invariants; the base case passes and
the step fails after 4 s at ``u_detector.pending_q[3]`` and
``u_detector.sent_q[3]``, registers that a core reset now keeps and that the
miter starts from unpaired values. The lock-step simulation
(``make mutant-lockstep MUTANTS="none default_100"``) ran the twelve bench
runs, 8,143,335 core cycles: ``run_re[0]`` differed in 7,502,283 cycles and no
output differed in any cycle, and the unchanged entry differed nowhere. The
shortest gap between passes was 1 cycle, 11 cycles lay from ``pass_on`` to the
first accumulate, and 3 core resets came with a pass on and another queued.
The miters and the other inductions were not run again.
