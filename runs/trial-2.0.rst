trial-2.0: the release 1.3 RTL at 869 ps
=========================================

Before any RTL change of release 2.0, the RTL of record of release 1.3 was
synthesized and laid out at 869 ps in release 1.3's outline, floorplan and
pins, with scan flops, clock gates, 5% OCV and the 28 ps setup uncertainty
(``constraints/func.sdc`` of commit 91dd080). The failing endpoints come from
``make trial-endpoints`` (``scripts/trial_endpoints.tcl``) on the placed
database ``8_global_place.odb``, with placement parasitics and ideal clocks,
and on the routed ``11_eco.odb`` with the flow's extraction and propagated
clocks. Stage 9 (the stitched scan chains) is not used for the count, because
its chain nets are not yet buffered: there a scan flop drove 62.8 fF with an
800 ps slew.

Two synthesis builds
--------------------

The synthesis script of release 1.3 builds at high effort, which also builds
at medium effort and keeps the one that its layout estimate rates better. At
869 ps the medium build stood, as for the 1.3 RTL at 941 ps. A second run of
the same script with a dump of the mapped registers, which leaves the further
build out, gave the high build alone:

=====================================  ================  ================
figure                                 medium (stood)    high alone
=====================================  ================  ================
cells (registers)                      53,953 (7,723)    52,036 (7,723)
area with SRAMs (um2)                  20,859.4          20,727.2
estimate of setup slack                -22 ps            -88 ps
starting utilization                   54.62%            54.28%
placed setup WNS / TNS                 -34.9 / -225.5    -23.0 / -153.8
placed failing endpoints               22                11
after the tree and repair, SS setup    +20.6             +7.8
routed, SS setup / FF hold             +23.8 / +10.3     +18.5 / +10.0
routed design area (um2)               22,880            22,747
=====================================  ================  ================

The starting utilization of the medium build lies outside the floorplan
check's 54 +/- 0.5%, so it does not fit the outline. The high build fits, and
places better, so synthesis now keeps it (commit 52ea580). The same choice
explains the growth of release 1.3's synthesis (``runs/synth-1.3.rst``): for
release 1.2 the high build stood with 50,553 cells, and for the 1.3 RTL the
medium build stood on a rating 0.2% better, with 53,144 cells. Neither routed
figure is the sign-off's; the sign-off's slack check on the routed medium
build passed its 36 items.

Failing endpoints at placement, by unit
---------------------------------------

=============  ==========================  ==========================
unit           medium: count, WNS, TNS     high: count, WNS, TNS
=============  ==========================  ==========================
u_correlator   11, -34.9, -141.7           10, -23.0, -150.2
u_interp       9, -17.3, -58.0             0 (worst +5.3)
u_detector     2, -16.3, -25.8             1, -3.6, -3.6
=============  ==========================  ==========================

No other unit fails. The worst placed slack of the other units in the high
build: extractor +18.4, banks +32.5 and above, ports +121.9, configuration
copy +276.6 ps.

By pipeline stage
-----------------

The register family of the endpoint names its stage (``doc/specification.rst``,
"Delay-profile correlator" and "Pipeline and read schedule").

==================================================  ==========  ===============  ===============
start -> end family                                 stage       medium           high
==================================================  ==========  ===============  ===============
u_lane.sin_q, im_q -> u_lane.im_sin                 products    5, -34.9         --
u_lane.cos_q -> u_lane.im_cos                       products    --               4, -22.4
operand_re, operand_im -> square_re, square_im      squarers    4, -11.3         6, -23.0
square_im -> power                                  bin sum     2, -1.5          --
lane_lag -> lane_angle                              edge 4      5, -17.3         --
fir_product_re -> fir_sum_re                        edge 11     2, -12.2         --
fir_tap_re -> fir_product_re                        edge 10     1, -4.8          --
rerot_twiddle_im -> rerot_term_re                   edge 13     1, -0.9          --
core_value (TARGET) -> error_q                      due flags   1, -16.3         --
divide_error_q -> quotient_q                        divider     1, -9.4          1, -3.6
==================================================  ==========  ===============  ===============

Worst paths
-----------

* Correlator lane products, from the twiddle register: in the medium build
  ``sin_q[3]`` goes through the recoding of the twiddle into radix-4 digits
  (159 ps to the XNOR), an AO221 with a fan-out of 13 and an INVx4 with a
  fan-out of 24 (238 ps), and then a partial-product select and the adder
  tree, 847.7 ps in all against 812.7 required. Each twiddle register feeds
  two multipliers of its lane (``cos_q`` feeds re x C and im x C).
* Correlator squarers, from ``operand_re[1]`` (fan-out 13): the 16 x 16
  square is one tree of about fourteen full adders and carry cells, 831.8 ps
  against 808.8 required in the high build.
* Detector due flags: ``core_value[20]`` (TARGET) crosses the die from the
  configuration copy through four repair inverters (310 ps), and the
  subtraction that follows was built as a ripple of eight full adders
  (380 ps), because synthesis saw no long wire there.
* Detector divider: ``quotient_q`` takes the dividend 2 (e - TARGET) + 769 and
  the multiply by 683 in one cycle, -9.4 and -3.6 ps.
* Interpolator angles: ``lane_angle`` multiplies the source by the weight that
  ``lane_lag`` selects among three stage registers, so a 3:1 multiplexer
  stands ahead of the 9 x 9 product.

After routing (high build, flow extraction, propagated clocks) the worst
slack per unit is +18.5 ps in the extractor (``in_im`` to
``pilot_triple_im``), +22.6 in the interpolator (``stage_positions`` to
``stage_weight``), +26.9 in the detector and +27.1 in the correlator
(``cos_q`` to ``im_cos``).

What the trial did not cover
----------------------------

No sign-off run was made on the high build, and the routed figures are the
flow's own. The placed figures depend on the placer's timing-driven weights,
so a family near zero may move in or out of the list from one netlist to the
next.
