mutant-proofs: the five surviving mutants
=========================================

The sign-off mutants check was run alone twice on the frozen sources, once with
its default draw (858 s at 4 jobs) and once with ``--seed 2`` (1,412 s). Both
passed their bars. Five mutants survived, one in the default draw and four in
the second.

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

Method
------

Each mutant is a patch of the sources in ``tests/cases/mutant_DRAW_NUMBER.patch``.
The patch of mutant 100 adds a lane input so that only lane 0 and only
``run_re`` change, as in the drawn mutant. ``make mutant-proofs``
(``tools/mutants.mk``) applies a patch to a copy of ``rtl/`` in the build
folder, synthesizes the copy with the block's own synthesis script at medium
effort, and proves the netlist against a reference read from the unchanged
``rtl/``. As for the block's netlist, ``scan_out`` is left out of both sides,
``scan_en`` is held at 0, both clocks are listed and both resets are held for
the first 8 cycles. The target fails unless the checker exits with 0.

The entry ``none`` is the control. It takes the unchanged sources through the
same steps and leads the default list, so a run whose control is not proved
says nothing about its mutants.

.. code-block:: sh

   make -k mutant-proofs THREADS=2
   make mutant-proofs THREADS=2 MUTANTS=none
   make mutant-proofs THREADS=2 MUTANTS=default_90

Control
-------

The control was proved in 70 s (exit 0), with the medium-effort netlist, the
held resets and the 1,200 s budget unchanged::

   none: exit 0 after 70 s
   Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
   the run starts from a reset ... core_rst_n=0, ahb_hresetn=0

The set-up is therefore not the cause of the earlier runs without an answer.
Every mutant changes the next-state function or the reset value of one
register, so that register no longer matches its partner cycle for cycle. The
checker's search looks for a relation between the registers of the two
designs, and each mutant here is equal at the ports only through an invariant
over several cycles (for example, ``power_base`` is cleared before it is first
read). The search does not find such a relation in the budget, and no trace
reaches the point where the designs would part. The correlator and the
detector alone, as a block of 2,344 registers, gave the same outcome in a
fifth of the time. There the checker named ``u_correlator.power_base[2]`` of
mutant 108 as the point whose change mends everything, and found no trace.

Results
-------

Times are wall clock at 1 or 2 threads. "Block" is the whole design;
"pair" is the correlator and the detector alone, synthesized with the same
libraries, with ``rst`` held for 8 cycles.

=====================  =====  ===============================  ======  ====
case                   scope  set-up                           time    exit
=====================  =====  ===============================  ======  ====
control                block  as above                         70 s    0
control                pair   as above                         22 s    0
default 100            block  as above                         1,005   2
seed 2 108             block  as above                         1,012   2
seed 2 96              block  as above                         1,024   2
default 90 (bad)       block  as above                         1,061   2
seed 2 108             block  unset registers chosen after     400     2
                              the reset, budget 400 s
default 90 (bad)       block  same                             401     2
seed 2 108             pair   budget 300 s                     290     2
default 90 (bad)       pair   budget 300 s                     292     2
seed 2 14, seed 2 29   block  not run                          \-      \-
=====================  =====  ===============================  ======  ====

The four runs of the first attempt (1,005 s to 1,061 s) are kept from the
earlier record. They used the same set-up as the control.

The bad input is mutant 90 of the default draw, which the workload test kills
(``bin_valid_q`` stuck at 0). On the block the checker named the data input of
``u_correlator.bin_valid_q`` as the register whose change mends all, but it
still ended with exit 2, because a trace from reset to the first
``bin_valid`` takes a whole correlator run (about 1,870 bank reads). On the
pair it left 2,363 registers without a partner. The target fails on it, as it
must, but it fails on the survivors in the same way. The exit code alone
therefore does not separate a live mutant from an equivalent one here, and no
survivor has a proof from the checker.

Open tools on the pair
----------------------

Because the checker gave no answer, the pair was also tried with Yosys and
ABC. Both versions of the pair were read from the sources, the lane clock gate
was written as a clock enable of the lane registers (the usual model of a
latch-based gate with its test input), and the two were joined in a miter.
Every register starts at 0 and every input, ``rst`` included, is free in every
cycle, so resets in mid-pass are covered but other power-up states are not.
ABC's ``dprove`` proved the control miter equal in 797 s, most of it in the
induction steps (4,672 registers, 143,702 AND nodes). With induction up to
depth 8 and 400 s of property-directed reachability, the runs of mutants 108
and 100 were stopped without an answer at the 1,800 s limit. Mutants 14, 29
and 96 were not run this way. These scripts are not in the repository.

Why each survivor changes no output
-----------------------------------

Mutant 100. ``run_re`` of lane 0 is read only into ``operand_re`` while
``square_lane`` is 0, and the squared value reaches ``power[0]`` only when
``sum_valid`` follows a cycle in which ``square_go`` was set with
``square_lane`` at 0. With ``square_lane`` at 0, ``square_go`` equals
``stage_run_last[8]``, which is set in the cycle after the ``run_done`` edge.
At that edge both designs load ``run_re`` from the same accumulator value, so
the value that is squared is the same. Loads at other edges only change a value
that nothing uses.

Mutant 14. Every lane register that the lane's output depends on across
cycles (``phase``, ``acc_re``, ``acc_im``, ``run_re``, ``run_im``) has its own
load condition, and those conditions come from the word pipeline, which carries
words only while a pass is on. The free-running product pipeline changes while
idle in the mutant, but ``pass_on`` rises at the ``start`` edge and the first
accumulate is at least 12 edges later (``pass_start_q``, ``issue_on``, three
read stages, ``word_valid`` and six stages of ``stage_valid``), so every
product that enters an accumulator was loaded with the clock running in both
designs.

Mutant 29. ``group_valid_q`` is 1 during the core reset and for one cycle
after it. In that time the trackers take marks and maxima from unreset
registers. ``low_any_q``, ``high_any_q`` and ``max_q`` are cleared at every
``pass_start``, the first and last positions are read only after a mark of the
current pass has rewritten them, and none of these registers has a reset in the
frozen design either, so the mutant only picks one of their power-up values.

Mutant 96. The correlator changes ``pass_channel`` only at the edge that also
raises ``pass_start``. The mutated ``pass_channel_q`` therefore takes the new
channel one edge later and then holds it, as the frozen one does. It is read
only together with ``pass_end``, which comes more than 80 bin groups after
``pass_start``.

Mutant 108. ``power_base`` is cleared by ``pass_start_q`` before the first
squared run of any pass, and it is read only with ``bin_valid_q`` set, which
needs a pass. The reset value is never seen.

Lock-step simulation
--------------------

Each survivor was also simulated beside the frozen sources, as a second copy
of the block fed the same inputs by the testbench, through all twelve runs of
the bench and one extra run for mutant 29 (a core reset 20 cycles after a pass
start that followed a finished pass). Core outputs were compared at every core
edge and AHB outputs at every fabric edge, 5,455,405 core cycles for each
mutant, with the simulator that the sign-off command uses. The mutated state
changed in every case, and no output differed in any cycle:

=======  ======  ==========================================  ==============
draw     number  cycles in which the mutated state differed  output cycles
                                                             that differed
=======  ======  ==========================================  ==============
default  100     5,024,066 (``run_re`` of lane 0)            0
seed 2   14      137,799 (lane pipeline)                     0
seed 2   29      2,209, and 129,841 in the extra run         0
seed 2   96      124,399 (``pass_channel_q``)                0
seed 2   108     233,712 (``power_base``)                    0
=======  ======  ==========================================  ==============

The situations named below as the ones a test could break were reached: a pass
starting one cycle after the previous pass ended (18 times, for mutant 14), and
a core reset with one pass running and another queued (twice in
test=core_reset, for mutant 29). The first accumulate of a pass came at least
11 cycles after ``pass_on`` rose. The copy of the testbench and the renamed
sources for this run were made in the build folder and are not committed, so
the run is not repeatable from the repository.

Open
----

No survivor has a proof, from the checker or from ABC, and no survivor has a
counterexample. Mutants 14 and 29 of seed 2 were not run on the block. The
control shows that the set-up proves an unchanged design, so a proof of a
survivor needs an invariant given to the search, or a sequential prover that
finds one. The bad input fails only by the missing proof, not by a trace.
The lock-step simulation above reached the conditions that the arguments
name, with no output difference, so no test of the testbench kills these
mutants, and none was added.
