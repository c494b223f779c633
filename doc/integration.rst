Integration notes
=================

``quemado_ce`` is one flat hard macro for the gateway's top level. It abuts the
FFT engine on its east edge and the equalizer on its west edge, and takes the
AHB-Lite bus, clocks, resets and test signals on its south edge. The ports and
their protocols are specified in ``interface.rst``.

Placement at the top
--------------------

The macro is 89.262 um wide and 446.310 um tall, five times as tall as it is
wide, and the outline is fixed since RTL freeze. Its east and west pins lie in
the central band, grouped by interface and in bit order, on M4 and M6, so that
the neighbors' pins can face them without a crossing. The pin order of both
edges is a hand-off view (``build/place/pin_order.csv``, made by ``make
pin-order``). The south pins lie between the south banks on M5 and M7.

``make gds`` writes the views of the routed block into ``build/final/``: the
GDS, the DEF and the netlist (``quemado_ce.gds``, ``.def`` and ``.v``).

Signals are routed inside the macro on M1 to M7 only, so the top may route
over it on M8 and M9 only where its own supply straps leave room. The block's
supply pins are its M9 straps (VDD and VSS), which the top connects to its own
grid. The static IR-drop budget of 2% per rail is the block's own share; the
top's drop adds to it.

Clocks and resets
-----------------

``core_clk`` (941 ps) and ``fabric_clk`` (2.5 ns) are asynchronous. The top
drives each from a buffer no weaker than ``BUFx2_ASAP7_75t_R``. Every port is
registered inside the block, and the port budgets count from the mean arrival
of the block's own clock tree:

============================  ==========================
ports                         budget inside the block
============================  ==========================
fft_*                         330 ps in and out
offset_*                      376 ps out
eq_*                          376 ps in and out
ahb_*                         1.375 ns in and out
scan_in, scan_out (shift)     3.0 ns
============================  ==========================

The remainder of each period belongs to the neighbor and the wire between.
``core_rst_n`` may be asserted and released at any time; the block
synchronizes both edges. ``ahb_hresetn`` must be released synchronously to
``fabric_clk``, as AHB-Lite requires.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the same tester clock. The eight chains run from ``scan_in[i]`` to
``scan_out[i]``. The chains use SDFH flip-flops, whose scan path inverts, so a
chain of odd length delivers its pattern inverted at ``scan_out``. Each
``scan_out`` is gated by ``test_mode`` and stays low in functional mode.
