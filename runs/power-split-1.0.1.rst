power-split-1.0.1: where the 49.2 mW of release 1.0.1 go
========================================================

Release 1.0.1 draws 49.2 mW at TT on the workload test: 37.16 mW in the
sign-off's per-instance power table and 3.0 mW of fixed power for each of the
four SRAMs, which the limits add. The clock gating of the next release is
planned from this split of that figure by part and by unit.

Method
------

``make power-split`` reads the inputs of the sign-off's own power run: the TT
Liberty of the kit for LVT, RVT and SLVT, the SRAM's Liberty that the run
used, the routed layout, the TT parasitics, the port loads and the
activity of every pin from the gate-level simulation of the workload. It
was run on the sign-off folder of the release run of 1.0.1 (release-1.0.1,
whose final DEF is that of signoff-07), with 4 threads:

.. code-block:: sh

   make power-split POWER_RUN=<build of the release run>/signoff/quemado_ce
   make power-split-cases POWER_RUN=<build of the release run>/signoff/quemado_ce

``scripts/power_split.tcl`` runs in the router. The router refuses the
sign-off's database, which has an older schema than it reads, so the script
reads the DEF that the sign-off wrote from that same database. Every pin of
the 577,074 instances got its activity from the file. The figures agree with
the sign-off's table to within 8.5 nW on every instance (``rebuffer2347``,
6.4014 uW against 6.3929 uW) and to 0.0004% in total.

The parts are taken as follows.

* The SRAM clock part is the internal power of its ``clk`` pin (1.345 pJ an
  edge, on both edges, whatever ``ce_in`` is). It is found, like the register
  clock part, by a second figure in which every other pin of the cell keeps its
  duty and stops toggling.
* Clock nets are those from the two clock ports down through buffers,
  inverters and the clock pins of the three clock gates. A cell that drives one
  is a tree cell. The switching of a clock net is divided between wire and pins
  in the ratio of its wire capacitance (from the parasitics) to its pin
  capacitance (from the Liberty).
* Registers and SRAMs carry their unit in their names. A logic cell takes the
  unit of the registers, SRAMs, clock gates or output ports that its outputs
  reach first through logic. A tree cell or clock gate takes the unit of the
  registers and SRAMs below it. Either is counted as ``shared`` when it reaches
  more than one unit (1,733 logic cells and 100 clock cells), and as ``top``
  when it reaches only ports or registers without a unit (the one scan lock-up
  latch).

``scripts/power_split.py`` sums the parts and fails when an input is missing,
a part comes to zero, an instance of the sign-off's table is not split, or the
sum differs from the table's total by more than 0.1%.

Split by part and unit
----------------------

The columns are: SRAM clock pin, SRAM's other pins and outputs, SRAM leakage,
the fixed SRAM figure of the limits, internal power of tree cells and of clock
gates, clock net switching in wire and in pins, register clock pins, the rest
of the registers (other pins and output switching), logic internal and
switching power, and the leakage of every cell but the SRAMs.

=============  ========  =========  =========  ==========  =======  =======  ========  ========  =======  ========  =========  ========  =======  =======
unit (mW)      SRAM clk  SRAM rest  SRAM leak  SRAM fixed     tree    gates  clk wire  clk pins  reg clk  reg rest  logic int  logic sw  leakage    total
=============  ========  =========  =========  ==========  =======  =======  ========  ========  =======  ========  =========  ========  =======  =======
u_arbiter         0.000      0.000      0.000       0.000    0.000    0.000     0.000     0.000    0.016     0.000      0.000     0.000    0.000    0.016
u_bank0           2.859      0.045      0.129       3.000    0.008    0.000     0.005     0.018    0.118     0.025      0.033     0.039    0.000    6.281
u_bank1           2.859      0.047      0.129       3.000    0.011    0.000     0.006     0.022    0.123     0.015      0.030     0.033    0.000    6.275
u_bank2           2.859      0.037      0.129       3.000    0.006    0.000     0.003     0.013    0.123     0.011      0.029     0.057    0.000    6.268
u_bank3           2.859      0.023      0.129       3.000    0.006    0.000     0.003     0.013    0.123     0.012      0.024     0.053    0.000    6.245
u_config_sync     0.000      0.000      0.000       0.000    0.045    0.000     0.030     0.091    0.598     0.002      0.023     0.104    0.003    0.896
u_correlator      0.000      0.000      0.000       0.000    0.231    0.001     0.121     0.333    1.936     0.763      1.415     2.155    0.019    6.975
u_detector        0.000      0.000      0.000       0.000    0.071    0.000     0.057     0.200    1.222     0.000      0.001     0.000    0.006    1.557
u_extractor       0.000      0.000      0.000       0.000    0.044    0.000     0.033     0.121    0.853     0.074      0.039     0.087    0.003    1.254
u_interp          0.000      0.000      0.000       0.000    0.460    0.001     0.376     0.798    3.798     0.716      2.111     3.556    0.105   11.922
u_registers       0.000      0.000      0.000       0.000    0.002    0.000     0.001     0.001    0.020     0.000      0.000     0.000    0.002    0.027
u_reset_sync      0.000      0.000      0.000       0.000    0.000    0.000     0.000     0.000    0.003     0.000      0.000     0.000    0.000    0.003
u_status_sync     0.000      0.000      0.000       0.000    0.019    0.000     0.005     0.010    0.333     0.002      0.009     0.045    0.001    0.423
top               0.000      0.000      0.000       0.000    0.001    0.000     0.000     0.000    0.000     0.000      0.004     0.023    0.000    0.028
shared            0.000      0.000      0.000       0.000    0.269    0.000     0.252     0.399    0.000     0.000      0.010     0.051    0.003    0.985
total            11.435      0.153      0.516      12.000    1.174    0.003     0.892     2.020    9.267     1.620      3.729     6.204    0.144   49.157
=============  ========  =========  =========  ==========  =======  =======  ========  ========  =======  ========  =========  ========  =======  =======

The sums match the sign-off's own figures for the same run:

===================  ===========  =================================================
figure               sign-off     split
===================  ===========  =================================================
clock network        4.090 mW     4.090 (tree, gates, clock nets, their leakage)
sequential           10.907 mW    10.907 (register clock pins, rest, leakage)
combinational        10.056 mW    10.056 (logic internal, switching, leakage)
macros               24.103 mW    24.104 (the four SRAM parts)
total                49.156 mW    49.157
===================  ===========  =================================================

Enables
-------

The duty is the share of time high in the workload's activity. The SRAM's
``ce_in`` is driven by ``u_bankN.enable_q``. The registers are counted at the
clock pins below each gate, out of 7,721 sequential cells (7,720 registers and
the lock-up latch), and the last column is their clock-pin power with that of
the tree below the gate.

=================================  ======  ==========  ==========  ==========  ======  ===========
instance                           pin     rate (/s)   duty        registers   share   below (mW)
=================================  ======  ==========  ==========  ==========  ======  ===========
u_bank0.u_ram                      ce_in   5.321e+08   0.3385
u_bank1.u_ram                      ce_in   5.24e+08    0.3324
u_bank2.u_ram                      ce_in   5.245e+08   0.3324
u_bank3.u_ram                      ce_in   5.244e+08   0.3322
u_correlator.u_lane_gate.u_icg     ENA     1.302e+04   0.9879      1053        13.6%   1.954
u_interp.u_pipeline_gate.u_icg     ENA     4884        0.988       2928        37.9%   5.402
u_registers.u_register_gate.u_icg  ENA     1628        2.429e-05   319         4.1%    0.000
=================================  ======  ==========  ==========  ==========  ======  ===========

What clock gating can recover
-----------------------------

Half of the power is in clocks: 11.4 mW at the SRAM clock pins, 9.3 mW at the
register clock pins and 4.1 mW in the tree. The fixed 12.0 mW of the SRAMs and
the 9.9 mW of logic follow. The SRAM clock part is the largest single part,
because the model charges 1.345 pJ on each clock edge while the banks are
enabled for only 33% of the cycles. A clock gate on each bank's ``clk``,
enabled by ``enable_q``, would scale that part with the enable duty and save
about 7.6 mW (2.859 mW times one less the duty, for each bank).

The correlator and interpolator gates are open 98.8% of the time in this
workload, so the 7.4 mW below them is nearly all spent. More would come only
from narrower enables, in proportion to the duty that they reach. The register
file's gate is already closed. The groups without a gate whose registers hold
their data most of the time are the detector (1.55 mW of clock pins and tree,
with almost no data activity), the extractor (1.05 mW), the configuration
synchronizer (0.76 mW) and the status synchronizer (0.37 mW). Each would scale
with the duty of its own enable, which this workload does not show, so 3.7 mW
is only the bound at zero duty.

Estimated and unchecked
-----------------------

* Every SRAM figure rests on the typical-only abstract model of the SRAM and
  on the fixed figure of the limits, so the SRAM parts and the 7.6 mW are
  estimates. A real SRAM may spend less on a clock edge without ``ce_in``.
* The savings leave out the clock gates' own power, the tree's change of
  shape and the enable logic. They are first-order.
* The clock-pin parts come from the same timer with the other pins of each
  register stopped at their own duty. How the Liberty splits internal power
  between pins was not checked by a second tool.
* Unit attribution by fan-out is a convention, and the 0.985 mW counted as
  shared (mostly the upper clock tree) belongs to no unit.
* The split covers one workload at TT only.
* ``make power-split-cases`` fails, as it must, on an activity file cut to
  127,778 of its 255,557 lines (127,771 pins lose their activity, and the
  script stops at the missing enable of ``u_bank0.u_ram.ce_in``), and on a
  sign-off table with the first SRAM counted twice (40.189 mW against the
  split's 37.157 mW, 7.5% apart).
