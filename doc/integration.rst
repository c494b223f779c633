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
corner's view. The small views are committed under ``views/``, and the sign-off
run holds them equal to the ones just built.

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
``quemado_ce_func.sdc``,    yes        the constraints of each mode with the mean
``quemado_ce_shift.sdc``               clock arrival at SS as numbers; the
                                       ``_ff`` files carry the FF arrivals
``quemado_ce_pins.csv``     yes        the east and west pins: edge, rank, port,
                                       direction, layer and center
==========================  =========  ===========================================

The kit has one extraction rule set, so the slow and fast SPEF files carry the
same resistance and capacitance, and the corners differ in their cell delays
only. The timing models leave out the driving cell of the constraints, which
would otherwise be counted into every arc. The SDC views source nothing that
is installed. Each port budget line gives the mean clock arrival of the
routed block as a number beside the budget of ``constraints/``, and a comment
names the arrivals at both corners.

The project's integration check (``make check-integration``) holds the LEF and
the timing models to the routed block. The LEF's outline must equal the die,
and every east and west pin must lie on its edge, in the committed order, on
its layer's tracks, with the DEF's layer and shape. A stand-in top then
registers every east and west port outside the block in a flip-flop of its own,
with the rest of each period as its budget, and is timed at SS and at FF twice:
once with the block's Liberty model, and once flat with the block's netlist and
SPEF. The two must agree within 5 ps on every port path. In run signoff-06
the largest difference was 0.62 ps at SS (setup, ``eq_req_ready``) and
0.39 ps at FF. Before the input buffers were placed beside their pins, the
``fft_*`` inputs differed by up to 7.1 ps, because the model gives an input's
wire as one lumped load.

Outline and pins
----------------

The macro is 89.262 um wide and 446.310 um tall, five times as tall as it is
wide, and the outline is fixed since RTL freeze. Its east and west pins lie in
the central band, grouped by interface and in bit order, alternately on M4 and
M6, so that the neighbors' pins can face them without a crossing. The south
pins lie between the south banks on M5 and M7. The ranks of
``quemado_ce_pins.csv`` count from north to south.

Every input that switches drives one buffer placed within 5 um of its pin, and
every output is driven by a buffer or an inverter, so the load that a
neighbor's driver sees is one cell's input and the pin's own wire. The Liberty model gives that load as a
lumped capacitance, which is accurate only while the first cell is close.

Signals are routed inside the macro on M1 to M7 only. The LEF blocks M1 to M7
over the whole block and gives the M8 straps as obstructions, so the top
routes over the block on M8 and M9 only where its own straps leave room.

Power
-----

The block's supply pins are its M9 straps, VDD and VSS, eight of each, which
the top joins to its own grid. Below them, M8 straps and stacked vias reach the
M1 and M2 rails and the banks' M4 supply pins. The static IR-drop budget of 2%
per rail is the block's own share, and the top's drop adds to it. In run signoff-06 the static drop was 1.34% on VDD and
1.37% on VSS, with the supplies ideal at the M9 pins, and the power on the
sustained workload at TT was 49.3 mW, of which 24.1 mW in the four SRAMs (their
Liberty values, an estimate).

Clocks and resets
-----------------

``core_clk`` (941 ps) and ``fabric_clk`` (2.5 ns) are asynchronous. The top
drives each from a buffer no weaker than ``BUFx2_ASAP7_75t_R``. Each clock has
its own tree inside the block, so the top balances its tree to the mean
insertion delay at the block's registers and need not balance one clock
against the other.

The project's clock tree measurement (``make clock-tree``) gives these
insertion delays from the clock port on the extracted wires of the routed
block, midway between early and late arrival (run signoff-06, in ps):

==========  ===================  ======  =======  ======  ======  =======  ======
clock       sinks                SS min  SS mean  SS max  FF min  FF mean  FF max
==========  ===================  ======  =======  ======  ======  =======  ======
core_clk    6,926 registers      265.4   277.5    296.8   159.2   171.0    184.2
core_clk    4 SRAM clock pins    319.0   323.6    327.5   197.5   202.3    206.5
core_clk    116 port registers   268.8   274.5    283.1   163.0   169.8    179.2
fabric_clk  794 registers        186.9   192.7    201.1   110.5   116.2    128.9
==========  ===================  ======  =======  ======  ======  =======  ======

The skew among the core_clk registers is 31.4 ps at SS and 25.0 ps at FF, and
among the fabric_clk registers 14.1 ps and 18.4 ps. The core_clk port
registers lie between 8.6 ps before and 5.6 ps after the mean at SS, and
within 8.1 ps of it at FF, well inside 5% of the period (47 ps). The SRAM
clock pins arrive 42 to 50 ps after the register mean at SS, because each has
a buffer of its own after its leaf; that stays inside the block. The core_clk
tree holds 343 buffers and two clock gates (the correlator lanes and the
interpolator pipeline), the fabric_clk tree 53 buffers and the register gate.
The fabric_clk register gate (``u_registers.u_register_gate``) is clocked 99 ps
before the mean at SS, and its enable comes from the AHB ports, so those port
paths have that much less of the period than their budget suggests. The
sign-off command's own mean arrivals, which its port budgets use, read about
7 ps later than these at SS (284.7 ps for core_clk).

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
the block synchronizes both edges in the core domain. ``ahb_hresetn`` must be
released synchronously to ``fabric_clk``, as AHB-Lite requires, and resets only
the fabric domain. Neither reset touches the other domain, but at power-up both
must be asserted together (``interface.rst``, "Resets").

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the same tester clock. The eight chains of 965 flip-flops run from
``scan_in[i]`` to ``scan_out[i]``. The chains use SDFH flip-flops, whose scan
path inverts, so a chain of odd length delivers its pattern inverted at
``scan_out``. Each ``scan_out`` is gated by ``test_mode`` and stays low in
functional mode. The shift constraints are ``quemado_ce_shift.sdc``.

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
black box and draws its LEF pins itself. The spacing of the block's own wires
to the SRAM's pins and straps, and any wire inside its obstruction, is checked
against the abstract by ``make check-sram-spacing``.
