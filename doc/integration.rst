Integration notes
=================

``quemado_ce`` is one flat hard macro for the gateway's top level. It abuts the
FFT engine on its east edge and the equalizer on its west edge, and takes the
AHB-Lite bus, clocks, resets and test signals on its south edge. The ports and
their protocols are specified in ``interface.rst``. The top is expected to
place, route, time and power the block from the views below alone.

Views
-----

``make views`` writes the views of the routed block into ``build/views/``,
each corner in a session of its own, so that no corner's delays reach another
corner's view: in the committed models, the rising delay from fabric_clk to
``ahb_hreadyout`` at the least load and slew is 424.7 ps in
``quemado_ce_ss.lib`` and 234.1 ps in ``quemado_ce_ff.lib``, so the fast view
does not carry the slow corner's delays. The small views are committed under
``views/``, and the sign-off run holds them equal to the ones just built.
Section "Release 2.1 against releases 2.0 and 1.3" gives the figures of
release 2.1 (run signoff-12) that the top sees. The later sections give
release 1.3's figures (run signoff-10, the metal-only variant of release 1.2's
layout), unless a paragraph names another run.

==========================  =========  ===========================================
view                        committed  made from the routed database by
==========================  =========  ===========================================
``quemado_ce.gds``          no         the GDS merge of ``make gds``, copied
``quemado_ce.v``            no         ``write_verilog`` without tap and fill
                                       cells
``quemado_ce_physical.v``   no         ``write_verilog`` with every cell and its
                                       supply pins
``quemado_ce_ss.spef``,     no         the flow's extraction with the kit's rules,
``quemado_ce_ff.spef``                 one file per corner
``quemado_ce.lef``          yes        the abstract writer, then obstructions and
                                       supply pins as below
``quemado_ce_ss.lib``,      yes        ``write_timing_model`` on that corner's
``quemado_ce_ff.lib``                  SPEF, from the functional constraints
                                       without ``set_driving_cell``
``quemado_ce_func.sdc``,    yes        the constraints of each mode with the
``quemado_ce_shift.sdc``               sign-off's mean clock arrival at SS as
                                       numbers; the ``_ff`` files carry the FF
                                       arrivals
``quemado_ce_pins.csv``     yes        the east and west pins: edge, rank, port,
                                       direction, layer and center
==========================  =========  ===========================================

The kit has one extraction rule set, so the slow and fast SPEF files carry the
same resistance and capacitance, and the corners differ in their cell delays
only. The timing models leave out the driving cell of the constraints, which
would otherwise be counted into every arc. The SDC views source nothing that
is installed.

Clock arrival in the SDC views
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port budget line of an SDC view gives the mean clock arrival at the
block's registers as a number beside the budget of ``constraints/``. The number
is the one that the sign-off's port budgets count from. ``make views`` extracts
the final DEF again with the open extractor and the kit's via resistance, as
the sign-off does, and runs the arrival procedure that the constraints source,
in the open timer, on those parasitics with the functional constraints, their
derates and their driving cells. The result equals the sign-off's own figure,
so the top's budgets and the block's agree. A comment in each SDC view gives
the flow's own figure beside it.

Both figures are taken midway between the early and the late arrival of the
rising edge at each register's clock pin, at one corner, with the 5% derates
and the ``BUFx2_ASAP7_75t_R`` driver on the clock port. They differ in the
parasitics and, very slightly, in the sinks:

==============  ======================================  ======================================
                sign-off (SDC views)                    own (comment, ``make clock-tree``)
==============  ======================================  ======================================
sinks           6,926 core_clk and 795 fabric_clk       6,926 core_clk and 794 fabric_clk
                registers, the scan lockup latch        flip-flops
                included; no SRAM and no clock gate
parasitics      the sign-off's extraction of the final  the flow's extraction, as in the SPEF
                DEF (open extractor)                    views
core_clk SS     338.4 ps                                326.2 ps
core_clk FF     209.0 ps                                198.2 ps
fabric_clk SS   281.3 ps                                264.2 ps
fabric_clk FF   172.0 ps                                158.2 ps
==============  ======================================  ======================================

The parasitics make the difference. In run signoff-07 (release 1.0.1) the open
extractor coupled the clock nets more than the flow's extraction (934,308
coupling capacitors against 463,307 on the whole block), and gave the first
three nets of the core_clk tree 2 to 12% more capacitance. Measured by the
router's timer on the sign-off's SPEF, the mean of core_clk at SS was then
319.3 ps, and on the flow's SPEF 307.9 ps, and the two timers read the same
pins within 0.2 ps. That comparison was not repeated on signoff-08 or
signoff-09.

The shift views carry the functional arrival. With ``scan_en`` held at 1, the
kit's clock gate passes no rising edge in the open timer, so a shift-mode
measurement there loses the 5,738 core_clk registers behind the gates. The
sign-off times them, and its shift-mode means equal its functional ones,
because the tree is the same.

The Liberty models and the SPEF views stay on the flow's extraction. Their
clock tree paths therefore read the core_clk tree about 12 ps earlier at SS
(11 ps at FF) than the arrival in the SDC views, and flat timing of the top on
the SPEF views does the same.

Minimum period of the timing models
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``minimum_period`` of each clock in a model is the period less the worst
setup slack, in the model's own session, of the paths that start and end at
registers of that clock inside the block. Paths from an input or to an output
are left out, because the model gives them to the top as arcs, and the top
times them against its own registers. Crossings between the clocks are left
out too. The slack keeps the
5% derates, the 10% SRAM derates and the 28 ps setup uncertainty, so the
figure contains them. The model's constraints have no driving cell, but that
cell lies on the part of the tree that launch and capture share, and the
removal of reconvergence pessimism gives it back: the model's session reads
the same register slacks with the driver and without it.

=======  ========  =============================================
corner   model     sign-off, run signoff-10
=======  ========  =============================================
SS       915.0 ps  907.8 ps, the worst path of all, from
                   ``run_epoch[1]`` to ``stage_weight[2][17]`` of
                   the interpolator (+33.2 ps of slack)
FF       525.9 ps  the worst core_clk path is the ``eq_req_valid``
                   input (+314.0 ps); the worst register path was
                   not measured separately for this run
=======  ========  =============================================

At SS the model asks 7.2 ps more than the worst path that the sign-off finds
in the block, so it promises nothing that the block does not meet. In run
signoff-07 (release 1.0.1) the model and the sign-off ended their worst
register path at the same register at both corners, and the router's timer on
the sign-off's SPEF came within 0.3 ps of the sign-off, so the difference is the
parasitics. That comparison, and the FF worst register path, were not repeated
on signoff-08 or signoff-09. At FF the worst core_clk path runs from the ``eq_req_valid``
input, with 376 ps of the period outside the block, and the model carries it as
the setup arc of that input.

Crossings
~~~~~~~~~

The core_clk and fabric_clk crossings are bounded by ``set_max_delay
-ignore_clock_latency`` from one clock to the other. Those paths lie between
the registers of ``u_config_sync`` and ``u_status_sync`` inside the block, and
no model arc carries them. A port arc would cross only where the clock of a
port's delay differs from the clock of the registers behind the port. In
functional mode every port stays in its own domain except ``scan_in[0]``:

=============================================  ==========  ===============================
ports                                          delay on    registers behind the port
=============================================  ==========  ===============================
``ahb_*``, in and out                          fabric_clk  fabric_clk
``fft_*``, ``eq_*``, ``offset_*``              core_clk    core_clk (``offset_value[3:0]``
                                                           are constant)
``core_rst_n``                                 core_clk    core_clk, the synchronizer
``scan_in[1]`` to ``scan_in[7]``               core_clk    core_clk, scan data pins
``scan_in[0]``                                 core_clk    fabric_clk, the scan data pin of
                                                           ``u_registers.coef[147]``
``scan_en``, ``test_mode``, ``scan_out``       none        none (constant in this mode)
=============================================  ==========  ===============================

Chain 0 begins in the fabric domain, so the bound from core_clk to fabric_clk
applies to ``scan_in[0]``, beside the bound of one core period on ``scan_in``
itself. The models carry that path as a setup arc of ``scan_in[0]`` against
fabric_clk, and give it no hold arc, as the constraints remove hold from
``scan_in``. A Liberty arc cannot carry the exception itself, so the top must
bound ``scan_in[0]`` in functional mode as the block does, or hold it still
there. The model writer warns that it leaves out exceptions given with
``-to``; apart from this path, none of those exceptions reaches a port.

Integration check
~~~~~~~~~~~~~~~~~

The project's integration check (``make check-integration``) holds the LEF and
the timing models to the routed block. The LEF's outline must equal the die,
and every east and west pin must lie on its edge, in the committed order, on
its layer's tracks, with the DEF's layer and shape. A stand-in top then
registers every east and west port outside the block in a flip-flop of its own,
with the rest of each period as its budget, and is timed at SS and at FF twice:
once with the block's Liberty model, and once flat with the block's netlist and
SPEF. The two must agree within 5 ps on every port path. In run signoff-10
the largest difference was 0.62 ps at SS (setup at ``offset_valid``) and
0.44 ps at FF (setup at ``eq_est_valid``). Before the input buffers were placed
beside their pins, the ``fft_*`` inputs differed by up to 7.1 ps, because the
model gives an input's wire as one lumped load.

Release 2.1 against releases 2.0 and 1.3
----------------------------------------

Release 2.1 takes the place of release 2.0 with core_clk at 869 ps, and of
release 1.3 at any period up to 941 ps. Its LEF abstract and pin order equal
release 1.3's byte for byte, and the integration check holds them to the
copies in ``views/release-1.3/``. The ports, the protocols and the 16-cycle
latency are the same. Its function differs in two points, and ID reads
0x5143_03LL (``interface.rst``, "Timing offsets" and "Resets"): the FFT
engine must deliver carrier 2808 at DC, and a top that resets both of the
block's domains together must have the engine drop the offsets that it has
not applied. What changes for the top:

==============================  ===================  ===================  ===================
figure                          release 1.3          release 2.0          release 2.1
==============================  ===================  ===================  ===================
core_clk period                 941 ps               869 ps               869 ps
core_clk minimum period, SS     915.0 ps             842.4 ps             842.8 ps
model
core_clk minimum period, FF     525.9 ps             492.0 ps             497.8 ps
model
fabric_clk minimum period,      1,095.2 / 614.6 ps   1,029.7 / 605.0 ps   1,358.9 / 746.4 ps
SS / FF model
core_clk mean arrival at the    338.4 / 209.0 ps     377.0 / 228.0 ps     313.2 / 199.9 ps
registers, SS / FF (SDC views)
fabric_clk mean arrival, SS /   281.3 / 172.0 ps     204.8 / 126.7 ps     268.8 / 165.5 ps
FF (SDC views)
==============================  ===================  ===================  ===================

The outside delays of every port are the same at both clocks, so the time
inside the block is 539 ps for ``fft_*`` and 493 ps for ``offset_*`` and
``eq_*`` at 869 ps. The top's tree must balance core_clk to release 2.1's
mean, 63.8 ps earlier at SS than release 2.0's, and fabric_clk to a mean
64.0 ps later, and take the new Liberty arcs. The minimum periods are the
models' own: each is the period less the worst setup slack of the paths
between registers of that clock inside the block, in the model's session. For
release 2.1 they were read from run signoff-12's database between its
flip-flops, latches left out, by a report that is not a make target.

Outline and pins
----------------

The macro is 89.262 um wide and 446.310 um tall, five times as tall as it is
wide, and the outline is fixed since RTL freeze. Its east and west pins lie in
the central band, grouped by interface and in bit order, alternately on M4 and
M6, so that the neighbors' pins can face them without a crossing. The south
pins lie between the south banks on M5 and M7. The ranks of
``quemado_ce_pins.csv`` count from north to south.

Every input that switches drives one buffer, and every output is driven by a
buffer or an inverter, so the load that a neighbor's driver sees is one cell's
input and the pin's own wire. The Liberty model gives that load as a lumped
capacitance, which is accurate only while the first cell is close. Every
input's buffer takes the nearest free sites to its pin and is held there, and
the layout check measures the distance on the routed database: 1.2 to 1.6 um
on every edge in run signoff-10, against the limit of 5 um. Outputs are driven
from up to 154 um inside the block.

Signals are routed inside the macro on M1 to M7 only. The LEF blocks M1 to M7
over the whole block and gives the M8 straps as obstructions, so the top
routes over the block on M8 and M9 only where its own straps leave room.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, eight of each, which
the top joins to its own grid. Below them, M8 straps and stacked vias reach the
M1 and M2 rails and the banks' M4 supply pins. The static IR-drop budget of 2%
per rail is the block's own share, and the top's drop adds to it. In run
signoff-10 the static drop was 0.85% on VDD and 0.81% on VSS, with the supplies
ideal at the M9 pins, and the power on the sustained workload at TT was
38.6 mW, of which 16.4 mW in the four SRAMs (their Liberty values and the
fixed 3.0 mW a bank of the limits, an estimate).

Each SRAM is clocked through a clock gate that opens only in the cycles in
which the bank is enabled, about a third of the workload's cycles. This takes
the SRAMs' clock-pin power from 11.4 mW to 3.8 mW (``runs/power-split-1.1.rst``).
That saving is the kit's SRAM model, whose Liberty charges 1.345 pJ to every
clock edge whether ``ce_in`` is set or not. A real SRAM's Liberty charges less
to an edge without ``ce_in``, so with a real SRAM the bank gates save less, and
the block's figure should be taken again with its views.

Clocks and resets
-----------------

``core_clk`` (869 ps from release 2.0, 941 ps up to release 1.3) and
``fabric_clk`` (2.5 ns) are asynchronous. The top drives each from a buffer no
weaker than ``BUFx2_ASAP7_75t_R``. Each clock has
its own tree inside the block, so the top balances its tree to the mean
insertion delay at the block's registers and need not balance one clock
against the other.

The project's clock tree measurement (``make clock-tree``) gives these
insertion delays from the clock port on the extracted wires of the routed
block, midway between early and late arrival (run signoff-10, in ps):

==========  ===================  ======  =======  ======  ======  =======  ======
clock       sinks                SS min  SS mean  SS max  FF min  FF mean  FF max
==========  ===================  ======  =======  ======  ======  =======  ======
core_clk    6,927 registers      311.4   326.2    338.7   184.5   198.2    210.6
core_clk    4 SRAM clock pins    324.9   334.7    352.8   196.8   207.5    220.2
core_clk    116 port registers   312.8   324.7    335.7   185.3   194.9    203.9
fabric_clk  796 registers        256.8   264.2    271.8   152.2   158.2    163.6
==========  ===================  ======  =======  ======  ======  =======  ======

The skew among the core_clk registers is 27.4 ps at SS and 26.2 ps at FF, and
among the fabric_clk registers 15.0 ps and 11.3 ps. The core_clk port
registers lie between 13.4 ps before and 9.5 ps after the mean at SS, and
between 12.9 ps before and 5.7 ps after it at FF, inside 5% of the period
(47 ps). The core_clk tree holds 441 buffers and ten clock gates, the
fabric_clk tree 55 buffers and the register gate. No port register is behind a
gate. The unused spare flip-flops are on no clock: their clock pins are tied
low. Release 1.3 put three of them on leaves: one on the register file's gated
clock, one on fabric_clk and one on the configuration copy's gated clock.

Each SRAM is clocked through its bank's gate, which stands beside the SRAM's
clock pin with a buffer of its own after it, and is itself fed through a
buffer from a net near the root of the register tree, chosen so that the SRAM
pin arrives within 40 ps of the register mean at the slow corner. The SRAM
clock pins arrive 1.3 ps before to 26.6 ps after the register mean at SS (1.4
ps before to 22.0 ps after at FF), against 83 to 115 ps after it in release
1.1; that stays inside the block, where the hold repair gives the SRAM inputs
their margin, now with 1,565 hold buffers on the 208 bank inputs against
2,453. The gates and their places (lower left corner, um) are:

=================================  ================  ==========  ==========
gate                               place             CLK, SS     CLK, FF
=================================  ================  ==========  ==========
``u_bank0.u_clock_gate``           24.1, 11.9        266.2 ps    165.0 ps
``u_bank1.u_clock_gate``           62.4, 11.3        262.7 ps    162.0 ps
``u_bank2.u_clock_gate``           23.7, 443.1       288.2 ps    184.9 ps
``u_bank3.u_clock_gate``           64.6, 443.1       266.6 ps    177.0 ps
``u_extractor.u_pipeline_gate``    43.2, 55.4        221.3 ps    136.0 ps
``u_config_sync.u_copy_gate``      41.4, 74.5        197.2 ps    121.9 ps
``u_status_sync.u_hold_gate``      43.7, 206.0       197.0 ps    120.9 ps
``u_interp.u_pipeline_gate``       39.7, 239.8       155.0 ps    97.4 ps
``u_correlator.u_lane_gate``       43.5, 300.0       195.2 ps    121.2 ps
``u_detector.u_state_gate``        40.3, 354.8       199.9 ps    126.7 ps
``u_registers.u_register_gate``    42.0, 11.1        168.2 ps    104.2 ps
=================================  ================  ==========  ==========

The fabric_clk register gate (``u_registers.u_register_gate``) is clocked
96 ps before the mean at SS, and its enable comes from the AHB ports, so those
port paths have that much less of the period than their budget suggests. The
sign-off command's own mean arrivals, which its port budgets use, read 12 to
17 ps later than these at SS (338.4 ps for core_clk, 281.3 ps for fabric_clk).

Every port is registered inside the block. The constraints give each port an
input or output delay, which is the time outside the block, counted from the
mean clock arrival. The block keeps the rest of the period:

============================  ===================  ==============
ports                         outside the block    inside
============================  ===================  ==============
fft_*                         330 ps in and out    611 ps
offset_*                      376 ps out           565 ps
eq_*                          376 ps in and out    565 ps
ahb_*                         1.375 ns in and out  1.125 ns
scan_in, scan_out (shift)     3.0 ns               7.0 ns
============================  ===================  ==============

``core_rst_n`` may be asserted and released at any time, on its own, because
the block synchronizes both edges in the core domain, but it must be low across
at least three rising edges of a running ``core_clk``. A core reset keeps an
offset whose strobe the FFT engine has sampled, since the engine is not reset
with the block. ``ahb_hresetn`` must be released synchronously to
``fabric_clk``, as AHB-Lite requires, and resets only the fabric domain. A
reset of both, with ``ahb_hresetn`` low at four fabric edges in a row while
``core_rst_n`` is low, also clears a kept offset, so the top must then have the
engine drop the offsets that it has not applied, and must not overlap the two
resets by less than that (``interface.rst``, "Resets"). At power-up both are
asserted together with both clocks running, and ``core_rst_n`` is released
only after ``fabric_clk`` has run four cycles with ``ahb_hresetn`` low.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the same tester clock. The eight chains of 965 flip-flops run from
``scan_in[i]`` to ``scan_out[i]``. The chains use SDFH flip-flops, whose scan
path inverts, so a chain of odd length delivers its pattern inverted at
``scan_out``. Each ``scan_out`` is gated by ``test_mode`` and stays low in
functional mode. The shift constraints are ``quemado_ce_shift.sdc``.

Spare cells and metal-only changes
----------------------------------

The base layers carry 59 islands of spare cells (``spare_<island>_<kind>_<n>``,
with their tie cells ``spare_<island>_tiehi_0`` and
``spare_<island>_tielo_0``), fixed and dont_touch, with every input tied and
every output open. They drew 1.28 uW of leakage and no switching power in run
signoff-09, and their clock pins are tied low, so the top's clock tree does not
see them. Release 1.3 took 20 of them into use (``runs/eco-1.3.rst``). A metal-only change connects spares in the routing layers (M2 to M7)
and leaves every cell, fill included, and the pins and outline where they are,
so the LEF and the pin order of a variant equal the release's, while its GDS,
netlist, SPEF and timing views must be taken from the variant
(``doc/specification.rst``, "Metal-only ECO"). A spare flip-flop that a change
takes into use joins a scan chain in the metal layers, so the chain order
changes: in release 1.3 chain 0 holds 968 flip-flops and the others 965, and
the LEF and pin order equal release 1.2's.

SRAMs
-----

The four banks (``u_bank0`` to ``u_bank3``, ``u_ram``) are the kit's
``fakeram7_2048x39``, for which the kit has a LEF abstract, a Liberty view and a
behavioral model, but no layout. The block's GDS carries each bank as an empty
cell named ``fakeram7_2048x39`` at its placement, and the mask merge at the top
must replace that cell, by name, with the SRAM maker's layout. The LEF
abstract's pins and straps are not drawn in the GDS, because they are not the
SRAM's real layout: in the abstract, 23 of the 92 signal pins lie 24 nm from a
supply strap, against the 40 nm that the deck asks for, which drawing the
abstract turned into 30 DRC markers. The sign-off DRC takes the empty cell as a
black box and draws its LEF pins itself.

The block's wires next to each bank are checked against the abstract by
``make check-sram-spacing``. A wire must not enter the obstruction outside its
own pin, and it must keep the spacing of the technology LEF to the pins and
straps of other nets and to the edge of the obstruction. A gap is measured
straight across where the two shapes share a run, and from corner to corner
(Euclidean) where they do not. The pins lie on M4, and the obstruction covers
the whole bank on M1 to M4.

=============================  =================================  ======  ======  ======
gap                            rule of the technology LEF         M1      M2, M3  M4
=============================  =================================  ======  ======  ======
to a pin, across the tracks    ``SPACING``                                        24 nm
to a pin, from a line end      ``ENDTOEND`` of ``LEF58_SPACING``                  40 nm
to the obstruction's edge      ``SPACINGTABLE`` at the            18 nm   18 nm   72 nm
                               obstruction's width, else
                               ``SPACING``
corner to corner, to a pin or  ``LEF58_CORNERSPACING``            18 nm   20 nm   40 nm
to the obstruction             ``CONVEXCORNER``
=============================  =================================  ======  ======  ======

The technology LEF sets ``USEMINSPACING OBS OFF``, so the obstruction counts at
its full width of 20.33 um and takes the wide-metal row of the M4 spacing table.
The ``ENDOFLINE`` spacing (24 nm on M4, 18 nm below) is a floor for a line end
that faces the edge. The corner rule is applied to every corner pair, without
its ``CORNERONLY`` condition, and a layer that states no corner rule would use
its ``SPACING`` as the bound. A wire and the own pin that it reaches are
measured as one conductor. The gaps that start on the pin itself belong to the
abstract (23 pins lie 24 nm from a strap, and 24 pin corners are closer than
40 nm to a strap corner) and are reported without counting as faults.
