power-split-1.1: the power of release 1.1 beside release 1.0.1
================================================================

Release 1.1 draws 38.75 mW at TT on the workload test, against 49.16 mW in
release 1.0.1, with the same window, corner and fixed SRAM figure. Both figures
are the sign-off command's: run signoff-08 for 1.1 and the release run of
1.0.1 (``runs/power-split-1.0.1.rst``). The split below was made the same way
on each, on the sign-off folder of that run, with 4 threads:

.. code-block:: sh

   make power-split POWER_RUN=<build of the run>/signoff/quemado_ce

On signoff-08 the parts sum to the sign-off's table within 0.0006%
(26.752 mW, with 12.000 mW of fixed SRAM power on top), and every pin of the
table was annotated from the simulation.

The gated clock nets take their activity from that simulation. Each SRAM's
``clk`` is now the output of its bank's gate, and the sign-off charges the
1.345 pJ of an edge only on the edges that pass it: 0.968 mW on bank 0, which is
the 2.859 mW of release 1.0.1 times the enable duty of 0.3385. No pending row
was needed for the activity of gated nets.

By part
-------

==============================  ===========  ========  ========
part (mW)                       1.0.1        1.1       change
==============================  ===========  ========  ========
SRAM clock pins                 11.435       3.818     -7.617
SRAM other pins                 0.153        0.045     -0.108
SRAM leakage                    0.516        0.516     0
SRAM fixed figure (limits)      12.000       12.000    0
clock tree cells                1.174        1.437     +0.263
clock gates                     0.003        0.010     +0.007
clock net wire                  0.892        0.841     -0.051
clock net pins                  2.020        1.614     -0.406
register clock pins             9.267        6.965     -2.302
rest of the registers           1.620        1.526     -0.094
logic, internal                 3.729        3.644     -0.085
logic, switching                6.204        6.186     -0.018
leakage of the cells            0.144        0.150     +0.006
total                           49.157       38.752    -10.405
==============================  ===========  ========  ========

The bank gates saved 7.7 mW at the SRAMs. The four register gates of release
1.1 saved 2.3 mW at the register clock pins and 0.4 mW at the pins of the
clock nets. The tree grew by 70 buffers on core_clk for the new gates' subtrees
and the SRAM pins, which cost 0.26 mW.

By unit
-------

==============  ========  ========  ========
unit (mW)       1.0.1     1.1       change
==============  ========  ========  ========
u_bank0         6.281     4.404     -1.877
u_bank1         6.275     4.371     -1.904
u_bank2         6.268     4.354     -1.914
u_bank3         6.245     4.341     -1.904
u_detector      1.557     0.258     -1.299
u_extractor     1.254     0.225     -1.029
u_config_sync   0.896     0.435     -0.461
u_status_sync   0.423     0.295     -0.128
u_correlator    6.975     7.170     +0.195
u_interp        11.922    11.972    +0.050
shared          0.985     0.854     -0.131
the rest        0.074     0.073     -0.001
total           49.157    38.752    -10.405
==============  ========  ========  ========

The correlator and the interpolator were not changed. Their gates are open in
98.8% of the workload's cycles, and their small rise comes from the rebuilt
tree and the new placement.

Enables on signoff-08
---------------------

The duty is the share of time high in the sign-off's activity, which agrees
with the simulation of the RTL (``make gating-lockstep``). The registers are
counted at the clock pins below each gate, and the last column is their
clock-pin power with that of the tree below the gate.

=================================  ======  ========  =========  ======  ==========
gate                               pin     duty      registers  share   below (mW)
=================================  ======  ========  =========  ======  ==========
u_bank0.u_clock_gate.u_icg         ENA     0.3385    the SRAM
u_bank1.u_clock_gate.u_icg         ENA     0.3324    the SRAM
u_bank2.u_clock_gate.u_icg         ENA     0.3324    the SRAM
u_bank3.u_clock_gate.u_icg         ENA     0.3322    the SRAM
u_config_sync.u_copy_gate.u_icg    ENA     0.1236    319        4.1%    0.093
u_correlator.u_lane_gate.u_icg     ENA     0.9879    1053       13.6%   2.105
u_detector.u_state_gate.u_icg      ENA     0.00115   752        9.7%    0.002
u_extractor.u_pipeline_gate.u_icg  ENA     0.03446   584        7.6%    0.038
u_interp.u_pipeline_gate.u_icg     ENA     0.988     2928       37.9%   5.544
u_registers.u_register_gate.u_icg  ENA     2.4e-05   319        4.1%    0.000
u_status_sync.u_hold_gate.u_icg    ENA     0.1236    102        1.3%    0.038
=================================  ======  ========  =========  ======  ==========

Estimated and unchecked
-----------------------

* The SRAM parts rest on the kit's typical-only SRAM model, which charges a
  clock edge alike with and without ``ce_in``, and on the fixed 3.0 mW a bank of
  the limits. Most of the saving is therefore the model's; a real SRAM's
  Liberty charges less to an idle edge, and the bank gates would save less.
* The activity comes from a simulation without cell delays, so glitch power is
  left out in both releases alike.
* The split covers one workload at TT only.
