signoff-06: the whole run of record of the closure
==================================================

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a clean checkout of
commit addbf54: synthesis, the layout with the port buffers beside the input
pins and the slew repair of the scan enable tree in the ECO stage, the GDS with
the SRAMs as empty cells, the hand-off views, the whole sign-off command, which
wrote ``runs/signoff.csv``, and the project's own checks. It took 71 min. The
verdict was SIGNOFF FAIL: 28 checks passed and the rtl check failed. The
lines are in ``signoff-06-report.txt``.

==============================  ==========  ==========  ==========
slack (ps)                      SS          TT          FF
==============================  ==========  ==========  ==========
setup, functional               +48.0       +249.5      +310.1
hold, functional                +29.2       +17.2       +10.0
setup, shift                    +4,833      +4,860      +4,876
hold, shift                     +29.2       +17.2       +10.0
==============================  ==========  ==========  ==========

No endpoint has negative slack, so TNS is 0 in every mode and corner. The
worst setup path at SS now runs inside the interpolator
(``rerot_term_re`` to ``rerot_sum_re``), and the worst hold at FF into a scan
input of the configuration copy.

==============================  ======================================
figure                          value
==============================  ======================================
synthesized cells               51,875 (7,720 registers)
die, core                       39,839 um2, 38,686 um2
standard-cell area              8,833 um2, 58.19% with macros
wire length                     522,448 um
clock-pin slew at TT            39.9 ps (limit 60)
scan enable slew at SS          257 ps (limit 320)
IR drop                         1.34% VDD, 1.37% VSS (limit 2%)
power at TT, workload           49.3 mW, 24.1 of it in the SRAMs
DRC                             0 judged markers in 81 of 405 windows
lvs                             pass, the SRAMs taken as black boxes
coverage                        100% of 1,058 lines, 475 branches
mutants                         30 of 30, 19 of 20 in control
faults                          6 of 6 caught
views                           8 of 8 equal to the views just built
==============================  ======================================

The rtl check failed on names, not on logic:

.. code-block:: text

   fail registers: 909 of 6914 registers' next states differ from the RTL: u_bank0.address_q[0], ...
   note: 798 registers of the RTL have no partner: u_interp.stage_upper[2][31], ...
   note: 799 registers of the final netlist have no partner: scan_lockup_0_0, u_interp.derot_term_im[0][0][0], ...

The 798 bits without a partner are eight register arrays of the
interpolator (``derot_term_im``, ``derot_term_re``, ``lane_angle``,
``lane_source``, ``slot_source``, ``stage_lower``, ``stage_upper`` and
``stage_weight``). Synthesis keeps every one of them under its own name
(``build/synth/registers.tsv``), such as ``derot_term_im[0][0][0]``, but the
check named the RTL's bits with the two inner array dimensions run together,
such as ``derot_term_im[0][58]``, and so found no pair; the 909 differing next
states all come through them. A trial run of the check alone on the earlier
layout of the same synthesized netlist had paired them all and passed, so the
``[[retimed]]`` entry had been taken out before this run. It now lists these
eight arrays only, in place of the whole interpolator. With that entry,
``signoff run signoff/quemado_ce.toml --only rtl -D build=B -j 3`` on this
run's build (commit 87773d2) passed, in 21 min:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1279 s
           note: not a full proof: 1864 of 21038 compare points rest on 20000 random cycles (u_bank0.address_q[0], ...

The project's own checks after the command all passed. The layout check found
SLVT at 19.9% of the standard cells, the band at 51.3% without fill, 53.89%
starting utilization, every pin on its edge and in order, the banks in place,
no signal wire above M7, eight chains of 965 and no slice register outside its
slice. The shift simulation passed on all eight chains of the stitched and of
the final netlist, and the four-state simulation saw 0 unknown samples on the
14 control outputs. The clock tree figures are in ``doc/integration.rst``. The
integration check passed with a largest Liberty-to-flat difference of 0.62 ps
at SS and 0.39 ps at FF, and the SRAM spacing check found no wire too close to
an SRAM's pin or inside its obstruction.
