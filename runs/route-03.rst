route-03: the layout of the frozen RTL
======================================

Commit b0c3073, built by ``make signoff`` from a clean checkout on four threads
(the layout stages took about 8 minutes). The RTL is the frozen one with the
detector fix of review item L2. Synthesis gave 51,879 cells and 7,720
registers; in the fixed outline of 89.262 x 446.310 um that is 53.89%
starting utilization, where the planned 54% alone would have given a die
89.208 um wide. An earlier build of the same flow on the RTL before the L2 fix
(commit 21b4a9c) gave the layout that signoff-03 judged.

=============================  =========  =========  =========  =========
stage                          SS setup   SS hold    FF hold    endpoints
=============================  =========  =========  =========  =========
after the tree, repaired       +10.6      +20.9      +9.5       0
global route, repaired         +16.4      +25.9      +9.8       0
routed and extracted           +20.0      +26.1      -15.2      1 hold
hold ECO, rerouted             +20.0      +26.3      +10.4      0
=============================  =========  =========  =========  =========

Figures are in ps, from the flow's own extraction, in both modes. The hold ECO
added or resized 232 cells and rerouted 443 nets; the router reported no
marker and no antenna violation, before or after it.

Each SRAM clock pin hangs on a buffer of its own beside the leaf driver of the
nearest register of its bank, 38 to 57 um from the pin. The eight chains hold
965 flip-flops each, with one lockup latch. Design area after the ECO is
22,484 um2, 58% of the core.

Two builds of the same design, on four and on eight threads, gave
byte-identical final databases (commit 6d1e7f3).
