Design review
=============

The plan was reviewed twice against the requirements by reading, with concrete
cases worked through it. Each row gives the failing case, its severity, the fix
now in ``specification.rst`` and ``interface.rst``, and the test or run that
covers it. Bench runs are named by their plusargs (``+test=NAME``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A channel change (carrier 5616 of channel 0, then carriers 0 and 1 of
       channel 1 on consecutive cycles) needs six new pilots, but the
       registered ready can only stop the second request, and one read per
       cycle makes the sixth pilot five cycles late, 20 to 21 cycles in all.
     - high
     - Fixed latency of 16 cycles for every request, refill slots kept in the
       schedule, several pilots read per cycle through parallel derotators,
       ready low for two cycles after a jump.
     - test=refill, every estimate's latency and value
   * - R2
     - An offset of 53 samples turns carrier 3000 by 0.4 turn against the
       stored pilots, the smoothed words mix two windows, and the next pass
       sends the offset again.
     - high
     - Offsets in multiples of 16 samples, a 2-bit window epoch in each word,
       an exact correction of 3ms table steps, no smoothing across epochs, the
       center moved with the offset, no new offset until all four phases are
       written again.
     - test=offset
   * - R3
     - After a reset, a pass over one bank in four repeats the profile every 64
       bins, and passes queued in arrival order took another channel's peak
       for the threshold.
     - high
     - A 4-bit phase mask per channel, no result until it is full, each
       channel's threshold from its own previous peak.
     - test=startup
   * - R4
     - With guard 1/4, a post-echo at 200 us in bin 152 was read as a
       pre-echo at -136 us, and a center held unsigned rerotated wrongly.
     - high
     - A 256-bit map of marked bins, earliest and latest echo from it, a
       signed center with signed rounding of k c / 3. (The arc rule was
       replaced again by S2.)
     - test=echoes
   * - R5
     - Carriers 1 and 5615 need pilots -2, -1, 1873 and 1874, which only the
       reset sweep writes, so the outer estimates were off by about 9%.
     - high
     - Window positions outside 0 to 1872 take the derotated pilot mirrored
       about the edge, in the RTL and the model.
     - test=edges
   * - R6
     - core_rst_n falling just after an edge left the registered readies high
       for one more edge, so a carrier and a request were accepted into logic
       in reset; an AHB write in the first cycle after a fabric reset was lost.
     - medium
     - Ready and valid outputs gated after their flops by the synchronized
       reset, requests before a reset get no estimate, the bus reset applied
       synchronously with HREADYOUT high.
     - test=core_reset, test=fabric_reset
   * - R7
     - The SRAM samples its address on one edge and its data reaches the read
       register on the next, so the read takes two cycles, not one.
     - medium
     - Two cycles counted for the SRAM stage in the latency table.
     - test=refill (latency of every request)
   * - R8
     - At L = 2 the interpolator and lanes filled the central band to 63 to
       71% before scan, tree and repair, while the channels beside the banks
       stayed nearly empty.
     - medium
     - Correlator and detector in the north channel, extractor in the south
       channel, each with a transport stage, band density at most 60%.
     - floorplan check in CI (band density)
   * - R9
     - The kit's SRAM simulation model ORs a write into the old word, so the
       sweep and every smoothing write would fail in simulation.
     - low
     - The project's own model of the SRAM overwrites.
     - test=rounding (smoothing), test=core_reset (sweep)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A coherent sum over all 1,873 pilots has its first null 1/1873 of the
       alias span away, seven times closer than the bins. Two equal paths at
       bin 0 and bin 100.5 leave the second 22 dB down in bins 100 and 101, so
       a threshold 20 dB below the peak misses it.
     - high
     - Each bin's sum is split into eight runs of about 234 pilots whose
       powers are added, which limits the loss between bins to about 3 dB at
       the same pass length.
     - test=echoes (path at bin 100.5)
   * - S2
     - With guard 1/4 and equal paths at 0 and 210 us (bins 0 and 160), the
       shortest arc runs from 160 round to 0, so the echo becomes a pre-echo
       at -126 us and the center -48 bins instead of +80.
     - high
     - The circle of bins is cut at a programmable pre-echo span (PRE_SPAN)
       set for the guard interval, and the earliest and latest echoes are
       taken from that cut.
     - test=echoes (paths at +200 and +300 us)
   * - S3
     - An offset strobed just before carrier 0 was to apply to a symbol that
       the engine had already windowed, so the estimator moved its epoch and
       center one symbol early and mixed opposite-sign pilots.
     - high
     - The engine applies an offset from the third symbol of that channel
       whose carrier 0 follows the strobe, and the block switches epoch,
       center and mask exactly there.
     - test=offset
   * - S4
     - A pass ending during a run of requests changed the center under pilots
       already derotated with the old one, so estimates were off by up to 54
       degrees until the window was replaced.
     - high
     - A run takes the center and epoch reference at its jump and keeps them
       for every request of the run, and pass results are applied at a
       channel's next carrier 0.
     - test=ordering
   * - S5
     - Two jumps in consecutive cycles need twelve pilots, and two derotators
       leave the second jump two cycles late (18 cycles against 17).
     - high
     - Three read lanes and derotators, so each jump reads its six pilots in
       two slots and two jumps fit in four.
     - test=refill (two jumps in a row)
   * - S6
     - An asynchronous clear of the reset synchronizer drove the port ready
       and valid gates with no launching edge, so the neighbors' flops could
       see a half-changed handshake.
     - medium
     - The reset is synchronized for assertion as well as release, with no
       asynchronous clear, and drives the core logic and the port gates on the
       same edge.
     - test=core_reset (ports change only at clock edges), timing of the
       port paths in sign-off

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - A pass has a result only with a full phase mask, and the mask is
       cleared at every switch, so every word a valid pass reads is already in
       the current epoch. The correlator's epoch correction is therefore always
       zero where it matters, and its logic serves no result.
     - low
     - The correction is removed from the correlator, the reference model
       and the specification. Each lane's angle is now twice its phase.
     - test=startup, in which a switch of channel 2 lands inside that
       channel's own pass and the mask is full again before the pass ends; the
       run fails unless that happened, and the model stops any run in which a
       valid pass reads a word of an older epoch
   * - L2
     - A pass that stores a result while the channel's previous result is
       still waiting did not restart the detector's two-cycle wait, so a
       carrier 0 reaching the detector at the store edge or the next one
       applied the new center with the previous result's offset decision.
     - medium
     - A store restarts the channel's wait, so no carrier 0 applies the new
       center with an older offset decision. The specification ("Echo
       detector") gives the edges at the ports.
     - test=overwrite, which moves its carrier 0 one edge at a time until
       the probes bracket the two-cycle wait after the store, and fails on the
       RTL before the fix

Clock-gating review
-------------------

The clock-gating plan of release 1.1 (specification, "Clock gating") was
reviewed by reading against the requirements, with cases at resets, mode
changes and limits worked through each gate. Each finding names the test that
answers it, seen failing on a broken version (``make gating-cases``), or the
sign-off check; G8 rests on reading alone.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - A core reset asserted while the extractor, the detector or the
       configuration copy is idle would find the gate closed, and the
       registers would keep a stale state (an epoch, a mask bit, a queue
       pointer) into the next run.
     - high
     - Every enable in front of registers with a reset includes the
       synchronized reset, so the first reset edge reaches them.
     - ``make gating-reset``: the three gates are shown closed with state
       away from reset, and each group is at its reset value after the first
       reset edge; it fails with the reset term taken out of any one enable
   * - G2
     - A bank clock gated on the arbiter's ``en`` instead of the registered
       ``enable_q`` opens one cycle early, so the SRAM samples the previous
       address and the read register takes a word from the wrong row or an
       old one.
     - high
     - The gate's enable is ``enable_q``, the same register as ``ce_in``, so
       the SRAM sees exactly the edges of its accesses, the reset's zero fill
       and the extractor's read-modify-write included. The read register loads
       only after a read.
     - ``make gating-lockstep``: a monitor in every bank checks each edge with
       ``ce_in`` for a macro clock edge and each read against a shadow of the
       bank; it fails on the early enable
   * - G3
     - A synchronizer stage or ``req_seen`` behind a gate would miss a toggle
       while closed, and the copy would never complete.
     - high
     - Only the copy and the holding register are gated. The synchronizers,
       ``req`` and ``req_seen`` stay on the free clock, and the configuration
       copy keeps its load enable at the data pin, so the crossing remains
       qualified as the sign-off configuration states.
     - ``make gating-netlist`` on the synthesized and final netlists; it
       fails on a netlist with a synchronizer moved behind a gate. The
       sign-off's crossings check judges the schemes.
   * - G4
     - A gate without its test enable blocks scan shift for its group.
     - medium
     - Every gate's test enable is ``scan_en``.
     - ``make gating-netlist`` fails on a gate with its test enable tied low;
       ``make scan-shift`` and ``make scan-shift-final`` shift every chain
       through the gates
   * - G5
     - The detector's carrier 0 decisions are registered a cycle ahead from
       the configuration (``target``, ``tolerance``). Behind the gate they
       would keep a decision from an old configuration written while the
       detector was idle.
     - medium
     - Those registers, the result wait, the event registers and the offset
       port register stay on the free clock.
     - ``make gating-lockstep``: outputs equal to release 1.0.1 in every
       cycle of the twelve bench runs; it fails with ``quotient_valid_q`` taken
       out of the detector's enable
   * - G6
     - The extractor reads its copy of the detector's epoch at carrier 0. A
       gated copy would still hold the epoch from before a switch.
     - medium
     - The copy of the epoch and the switch flags, ``fft_ready_q`` and the
       port register stay on the free clock.
     - ``make gating-lockstep``, as G5
   * - G7
     - A gated port register would arrive later than the other port registers
       and break the port budgets, which count from the mean arrival.
     - medium
     - No port register is behind a gate.
     - the sign-off's clocks check (port registers near the mean), ``make
       clock-tree``
   * - G8
     - In test mode the banks are disabled, but a gate open through
       ``scan_en`` still clocks the SRAM.
     - low
     - ``ce_in`` stays low in test mode, so the clocked SRAM neither reads
       nor writes, as in release 1.0.1.
     - reading of ``pilot_bank`` only; no test of the project drives the
       SRAM in test mode
   * - G9
     - A gate whose enable holds it open more often than its group needs
       changes no output, so neither the testbench nor the lock-step sees it,
       while the power goal rests on the duties.
     - medium
     - Each gate's enable duty on the workload is bounded a little above the
       duty of release 1.1 (``tests/gating/duty_limits.txt``).
     - ``make gating-lockstep``; it fails on the lane gate, the detector gate
       and the configuration copy gate held open, as the sign-off's mutants
       of ``--seed 2`` hold them

Spare and ECO review
--------------------

The plan for spare cells and the metal-only ECO stage of release 1.2
(specification, "Spare cells and ECO") was reviewed by reading against the
requirements, with cases at limits and mode changes worked through the islands,
the ties and the stage. Each finding names the check or run that answers it.
The spare check's damaged cases (``make check-spares-cases``) each fail their
item. S8 rests on reading alone, and S5's wire delay on the trial's figures.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A spare flip-flop picked up by the scan stitching, or by the tree
       builder as a sink, would lengthen one chain, unbalance the tree and
       draw clock power, and a later ECO that uses it would break the chain.
     - high
     - ``CLK``, ``D``, ``SI`` and ``SE`` of every spare flip-flop are on the
       island's low tie, and the stitching leaves ``spare_*`` out.
     - ``make check-spares`` (items ``clocks`` and ``scan``; cases
       ``spares_flop_clocked`` and ``spares_flop_chained``); the layout
       check's eight chains of 965; the sign-off's clocks check
   * - S2
     - One tie cell feeding the spares of several islands would join them by
       long nets, and freeing one spare input would need metal across the
       block.
     - medium
     - Each island has its own TIEHI and TIELO, which feed only that island.
     - ``make check-spares`` (item ``ties``, case ``spares_input_retied``)
   * - S3
     - The repairs after the tree, at global route and on the extracted wires
       remove, resize or buffer a spare or its tie net, or the legalizer moves
       an island.
     - high
     - Spares, tie cells and tie nets are fixed and dont_touch from the spare
       stage on.
     - ``make check-spares`` on the routed database (items ``plan``,
       ``names``, ``sizes`` and ``place``; cases ``spares_renamed``,
       ``spares_resized``, ``spares_moved``, ``spares_island_emptied``)
   * - S4
     - An island inside a slice box, a bank keep-out or the band's crowded
       rows pushes slice registers out of their slice, breaks the band's
       density limit or narrows the routing around the banks.
     - medium
     - Islands take free sites outside slice boxes, taps and keep-outs before
       global placement, and the band's islands take 0.8% of its area.
     - the layout check (slices, band density, keep-out); the sign-off's
       routing check
   * - S5
     - A spare far from the logic that it fixes needs a long ECO wire, whose
       antenna ratio and delay the base never saw.
     - low
     - Every logic cell lies within 15 um (band, correlator slices) or 20 um
       of an island. ASAP7 states no antenna rule, so the sign-off's antenna
       check has nothing to judge.
     - ``make check-spares`` (item ``reach``, case ``spares_island_removed``);
       the trial's routing and slack checks (``runs/eco-trial.rst``)
   * - S6
     - A spare flip-flop taken onto the clock by metal lands on a far or
       early leaf, and its hold is missed, since a metal-only change can add
       no hold buffer.
     - high
     - The stage takes the nearest leaf of the flip-flop's own clock and
       reports the new flip-flop's paths at both corners.
     - the trial's sign-off slack check, and the stage's path report: hold
       into ``spare_04_sdff_0`` +33.9 ps at the fast corner
       (``runs/eco-trial.rst``)
   * - S7
     - Spares whose inputs float or whose clock toggles draw power that the
       goal does not allow for.
     - medium
     - Inputs are tied and clock pins are on the low tie.
     - the sign-off's power per instance in signoff-09
       (``power/instances.tsv``): the 1,121 spare and tie cells draw 1.28 uW,
       all of it leakage
   * - S8
     - A spare flip-flop used by an ECO is on no chain, so scan cannot test
       it, and the chains keep their lengths.
     - low
     - Written in the specification as a limit of the spares.
     - reading only
   * - S9
     - The ECO stage rewrites fill, moves a base cell or reroutes more than
       the touched nets, so the change is not metal-only.
     - high
     - The stage writes the variant beside the base, changes no placement,
       and the variant's sign-off holds it to the base.
     - the trial's ``frozen`` check: base layers, pins, pin order and outline
       unchanged, no cell added, removed, resized or moved, 11 nets rerouted

Release 1.3 change review
-------------------------

The plan of release 1.3 (specification, "Release 1.3") was reviewed by reading
against the requirements before the connection list was written, with the
crossing of the new bit, the reset of the new flip-flops, scan, hold and a
result applied while the bit changes worked through the spares and the
detector's apply cycle. Each finding names the test or run that answers it.
The runs are named in ``runs/eco-1.3.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - OFFSET_HOLD sent to the core on a synchronizer of its own would reach
       the core at another edge than the rest of the configuration, so one
       copy could carry a new hold with an old tolerance, or the reverse.
     - high
     - The bit is bit 319 of the holding register and of the core's copy.
       Its holding flip-flop loads with ``copy_start`` and its core flip-flop
       on the copy's gated clock with the copy's load term, and the sign-off
       configuration gives the holding spare the copy's qualified scheme.
     - the sign-off's crossings and equiv checks (every register's next state
       against the synthesized RTL); bench test (d) in ``+test=startup``
   * - C2
     - A spare flip-flop has no reset pin. A register bit without its reset
       term would come up unknown or 1 and hold every offset after power-up;
       a core copy without it would keep a hold across a core reset.
     - high
     - The register bit takes ``ahb_hresetn`` through a NAND2 ahead of its
       data pin, and the core copy's load term includes the synchronized core
       reset, as the copy's other bits do. The holding bit has no reset, as
       in the RTL, and loads on the first ``copy_start`` after the settle
       count.
     - the sign-off's equiv (resets and registers); the four-state check
       after each reset, which watches the three spare flip-flops and fails
       on a copy without its load term (``xprop_spare_copy_unreset``); bench
       ``+test=fabric_reset`` (CTRL from 0xD back to 0x2)
   * - C3
     - A spare flip-flop left off the chains is untested by scan, and one put
       between flip-flops of two clocks needs a lockup latch that a metal
       change cannot add. A stale chain order makes the shift simulation
       expect the wrong length.
     - medium
     - Each spare flip-flop joins chain 0 between two flip-flops of its own
       clock leaf. The stage walks the chains again and writes their order,
       which the shift simulation and the layout check read.
     - the layout check (8 chains, 968 and 7 of 965, spread 0.31%); the
       shift simulation of the final netlist; the sign-off's slack check in
       shift mode
   * - C4
     - No hold buffer can be added. A spare flip-flop on an early leaf, or
       the core copy's data pin, timed in shift mode from the holding bit on
       the tester's clock, misses hold at FF: the first trial of the list
       missed by 48 ps (func) on an early leaf, and the data pin by 37 ps in
       shift mode.
     - high
     - The stage takes the leaf whose nearest register is closest, not the
       nearest buffer pin, and the holding bit reaches the core copy through
       four spare buffers of islands 00 and 02.
     - the stage's path report at FF, every new flip-flop path above
       +15 ps; the sign-off's slack check in both modes
   * - C5
     - A result applied over two edges, or an offset port that looks at the
       bit again when it sends, could send an offset without its pending, or
       a pending without its offset, when the bit changes on the carrier 0.
     - high
     - The hold term sits on the selected offset decision ahead of the
       pending set and the divider, so the center, the pending and the
       divide start are registered at one edge from one value of the core's
       copy. The offset port's register and the switch are untouched.
     - bench tests (a) to (d) in ``+test=startup``; the fault
       ``offset_hold_dropped`` fails the bench. Test (d) places the copy's
       change near the apply edge but not on a chosen edge, so a design that
       looks at the bit one cycle early passes it about seven times in eight.
   * - C6
     - The revision folded into the read multiplexer could still drive bit 8
       of ID through another term, or bit 9 could take the word-0 term on a
       read of another register.
     - medium
     - Bit 8's only word-0 term moves to a low tie, and bit 9 ORs the word-0
       select, whose net the read multiplexer already has, into its read data.
     - bench test (e) in ``+test=registers``; the fault
       ``revision_restored`` fails the bench; the sign-off's equiv
   * - C7
     - CTRL read right behind its own write must give the new value, and a
       read-back from the stored bit alone would give the old one.
     - low
     - The read data takes the select's output, which holds the data-phase
       write, as bits 2 to 0 do.
     - bench test (e): CTRL reads 0xC right behind a write
   * - C8
     - The core copy sits with the configuration in the south, 335 um from
       the detector; an unbuffered wire breaks the slew limit or setup.
     - low
     - One spare gate about every 110 um on the west side.
     - the sign-off's electrical and slack checks

Release 2.0 plan review
-----------------------

The plan of release 2.0 (specification, "Release 2.0") was reviewed after the
trial (``runs/trial-2.0.rst``) and before the RTL changes landed, by building
each proposed change alone and all three together through synthesis and
placement, one netlist of them through routing, and by working the trial's
paths, the outline's area and the goals through. Each finding names the run
or test that answers it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Registering the divider's dividend 2(e - TARGET) + 769 removes no logic
       level, since synthesis had folded the doubling and the constant into
       the multiply by 683. Placed, the divider failed at 5 endpoints
       (-14.0 ps) against 1 (-3.6 ps) in the trial, and the change added 677
       cells.
     - medium
     - The change is dropped. The divider had +33.5 ps after routing in the
       trial, and +36.6 ps with the squarers' change.
     - ``make trial-endpoints`` at placement and after routing of each build
   * - S2
     - The outline has little area to spare. All three changes together
       started at 54.46% against the floorplan check's 54.5%, and the lane's
       twiddle copies alone at 54.63%, outside it, because synthesis maps a
       changed text anew.
     - high
     - Each change is judged by the floorplan stage's starting utilization.
       Only the squarers' change is kept (54.36%).
     - the floorplan stage's start figure and ``make check-floorplan`` in CI
   * - S3
     - Unchanged paths moved by up to 32 ps at placement from one netlist to
       the next, and the three changes together gave nothing back after
       routing (+12.1 ps against the trial's +18.5 ps).
     - medium
     - Changes are decided on a routed run as well as at placement. The
       window select, the extractor's ``fetch_select`` to ``delta`` and
       ``fir_coef`` to ``fir_product`` are watched with the trial's list.
     - ``make trial-endpoints`` on the placed and routed stages of each
       build (the squarers' change: +24.0 ps after routing)
   * - S4
     - The bank read registers are documented at the macro, but the layout
       places them 98 to 148 um from the read-data pins. Their stage has
       +482 ps only because the SRAM's typical-only model gives 239.8 ps
       whatever the load.
     - low
     - The specification describes the placement as it is, and figures on
       paths through the SRAM are marked as estimates.
     - the sign-off's slack check, which notes that paths touching the SRAM
       are estimates
   * - S5
     - The power goal of 44.4 mW scales the whole 41.0 mW goal with the
       clock, but 12.7 mW of it (the SRAMs' fixed figure and leakage) does not
       scale, so the same energy per cycle of the switching part gives
       43.3 mW.
     - low
     - The goal stays 44.4 mW, the same energy per cycle as the 41.0 mW goal
       at 941 ps, which the release's targets name. The specification states
       that leakage and the SRAM estimate do not scale, and the record gives
       the measured energy per cycle of both grades.
     - the sign-off's power goal
   * - S6
     - The interface, the integration notes and the README gave 941 ps as the
       functional clock, and both grades read the same ID.
     - low
     - Both grades are given, and the interface says that the grade cannot be
       told from ID.
     - reading
   * - S7
     - The locked limits still give a longest period of 0.941 ns and no power
       goal, so 869 ps and 44.4 mW stand only in the block's own
       configuration.
     - low
     - The locked limits are the customer's and are not changed. The 869 ps
       period and the power bound are goals of the block's configuration, and
       the sign-off's ``goals`` check holds the run to them.
     - the sign-off's ``goals`` check

Release 2.1 change review
-------------------------

The plan of release 2.1, the epoch turn about carrier 2808 and the offset kept
through a core reset (specification, "Per-channel state", "Offset switch",
"Derotation" and "Reset"; interface, "Timing offsets" and "Resets"), was
reviewed from the documents alone while the testbench was written. The turn
and the rerotation were worked through numerically: the turned old words
matched the new window within 2e-12 for every offset, and the new rerotation
equals (k - 2808) c / 3 rounded half up for every center and carrier. Every
finding was in the reset and in how the documents state it.

.. list-table::
   :header-rows: 1
   :widths: 6 38 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - "Both resets" was decided by the core's synchronized copy of
       ahb_hresetn, which the engine cannot see. A core reset 0.5 ns after
       a bus reset ended still cleared the kept offset, and pins that
       overlapped for 2.7 ns did not.
     - high
     - The interface gives the clear and the keep at the pins with guard
       bands (ahb_hresetn low at four fabric edges while core_rst_n is low,
       or high from three fabric cycles before to three core cycles after
       the core reset), the outcome between them free, and the engine's duty
       in the first case.
     - test=core_reset: both resets together clear an offset, a core
       reset alone and a fabric reset alone keep it; the edges of the guard
       band are not driven
   * - R2
     - A strobe in the last cycle before the reset is sampled by the engine
       at the edge at which the core enters reset; the interface read as
       dropping it and the specification kept it.
     - medium
     - Both documents keep a strobe sampled at that edge or before.
     - test=core_reset: a strobe sampled at the entry edge is kept, and one
       that the reset cuts off is not
   * - R3
     - A carrier 0 accepted at the edge at which the core enters reset was
       not clearly counted; counted one symbol late, the rest of that symbol
       would be stored under the old epoch.
     - medium
     - Every carrier 0 accepted at or before that edge counts.
     - test=core_reset (channel 3's third carrier 0 at that edge)
   * - R4
     - With the third carrier 0 in flight at the reset the specification
       gave PENDING 0 and the interface PENDING 1.
     - low
     - The interface states both cases and the status after each.
     - test=core_reset (CHn_STATUS after every reset)
   * - R5
     - A power-up that met the stated order could end the bus reset before
       core_clk started, so the kept state was never cleared.
     - medium
     - The power-up order asks for both clocks running and four fabric
       cycles with ahb_hresetn low before core_rst_n rises.
     - ``make check-xprop`` (power-up with both resets)
   * - R6
     - The function changed, but the documents still gave release 1.3's
       function and ID for the 1.15 GHz grade.
     - medium
     - Release 2.1 reads ID revision 0x03, and the interface lists what it
       changes.
     - test=registers (ID)
   * - R7
     - core_rst_n low across two edges can be sampled in the metastable
       window at both, and then never reset the core.
     - low
     - core_rst_n must be low across three core edges.
     - reading
   * - R8
     - An engine that starts a symbol cut by the reset again from carrier 0
       counts symbols, while the block counts carriers 0.
     - medium
     - The interface has the engine count every carrier 0 that it delivers.
     - reading
   * - R9
     - The carrier relation across a move, the status after a kept switch,
       which of the count and the clear wins, whether a bus reset during the
       sweep counts, and the sign of the old turn's error were not stated.
     - low
     - Each is stated in the interface or the specification.
     - reading
