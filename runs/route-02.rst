route-02: grid stacks, gated scan outputs and the routed hold ECO
=================================================================

The RTL of commit 04bdfaa (reset bypass on kept nets, correlator without the
epoch correction) through the flow of commit 62f42fd, built from the sources
with ``make gds`` in 6 min 19 s on eight threads. Synthesis gave 52,613 cells
and 7,333 um2 of standard cells, so at 54% the die became 89.262 x 446.310 um.

=============================  =========  =========  =========  =========
stage                          SS setup   SS hold    FF hold    endpoints
=============================  =========  =========  =========  =========
after the tree, repaired       +16.1      +20.8      +6.7       0
global route, repaired         +2.3       +27.7      +9.6       0
routed and extracted           +26.3      +17.5      -3.4       1 hold
hold ECO, rerouted             +26.1      +26.7      +10.7      0
=============================  =========  =========  =========  =========

Figures are in ps, from the flow's own extraction, in both modes. The one hold
miss after routing was an SRAM address input (``u_bank3.address_q[3]`` to
``u_bank3.u_ram``), whose wire came out shorter than its global route. The new
stage ``11_eco`` repairs hold on the extracted wires with a 5 ps margin, moves
only the added and resized cells (329) and reroutes their 619 nets. The router
then reported no marker, and no antenna violation.

The grid stage changed in two ways, both from the deck's markers in
signoff-01. The M8 straps were 95 nm above a rail, where their V8 cuts stood
55 nm from the rail stacks' cuts (57 nm needed) and their edges 35 nm from the
stacks' M8 pads (40 nm needed). They now run halfway between two rails. The
bank stacks had M5 to M8 pads as wide as the 1.6 um M9 strap, against a
maximum M7 width of 0.64 um; they are now four cuts wide. The router's 383
grid markers of route-01 are gone.

Each ``scan_out`` is now the AND of its chain's end and ``test_mode``. The
shift simulation passes on every chain of the stitched netlist.

Design area after the ECO is 22,598 um2, 58% of the core.
