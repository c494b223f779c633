signoff-02: the second whole sign-off run
=========================================

The whole sign-off command ran on the layout of route-02 in 50 min 41 s on
eight cores, with three other jobs on the machine. The verdict was SIGNOFF
FAIL, with 21 checks passed. The verdict lines are in
``signoff-02-report.txt``.

Every fix from signoff-01 held. The crossing check passes with the reset
bypass on its own nets, the testbench passes on the final netlist from every
start, power and IR drop were measured, the register check passes with the
interpolator under ``[[retimed]]``, and the deck finds none of the grid's
markers. gatesim, power, ir and rtl failed only because their pending rows
were still in place.

=====================  =================  ======================================
figure                 signoff-01         signoff-02
=====================  =================  ======================================
setup slack, SS        +34.9 ps           +21.0 ps
hold slack             +8.1 ps            +10.0 ps (FF)
synthesized cells      54,024             52,609
die                    40,128 um2         39,839 um2
judged DRC markers     414                26, all M4.S.2
power (TT, workload)   not measured       48.9 mW
IR drop                not measured       1.57% VDD, 1.27% VSS (limit 2%)
=====================  =================  ======================================

Two new misses, both fixed for the next run:

* clocks. The clock-pin slew at TT reached 70.3 ps against 60 ps on 24 pins.
  Banks 2 and 3 had both been joined to one leaf net, 46 and 58 um from its
  driver, and their wires slowed every register on it. Each SRAM clock pin
  now has a buffer of its own beside the leaf's driver.
* exceptions. With ``scan_out`` gated by ``test_mode``, the functional mode's
  maximum delay and hold false path to ``scan_out`` matched no path. Both were
  removed from ``constraints/func.sdc``.

One miss stays open. The 26 M4.S.2 markers all lie at the banks' pin edges.
The SRAM abstract itself places 23 of its 92 signal pins in line with its M4
supply straps, 24 nm from the straps' ends against the deck's 40 nm, and any
wire that reaches such a pin repeats the gap. The row in ``signoff/pending``
gives the detail.

The deck ran on 81 of the die's 405 windows, so the count is a sample.
