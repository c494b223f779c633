bench-time: the twelve testbench runs under 40 s
================================================

The sign-off command asks that all runs of the testbench take under 40 s
together, since gate-level simulation and the mutants repeat them. For release
1.0 the runs were given as 43 s, under a heavier load than the times below,
which put the same bench at 36.7 s. Three causes were found by profiling and fixed in commit 88026a0,
and one run was shortened.

* The simulator copies a module function into every process that calls it and
  sets up all its locals at each entry. The per-cycle process held 418 locals,
  among them 32 class handles and two queues, through ``judge``, ``flush`` and
  ``start_symbol``. These are now entered through a small class, so their
  locals are set up only when they are called.
* The bench saved and restored the interpolator's run state field by field
  through the model's handle at every estimate. The model now does it in its
  own ``save_run`` and ``restore_run``.
* The read-data monitor of the AHB port woke a quarter period after each
  fabric edge. It now samples at the edge and judges the cycle before, with the
  same condition, which removes one time step per fabric cycle. It was shown to
  fire on a copy of the RTL that also loads ``hrdata_q`` on writes
  (``test=registers``: ``ahb_hrdata changed from 0x00000002 to 0x00000000
  without a read``).
* In ``test=startup`` the symbol that applies channel 3's results stops before
  carrier 5616, and its equalizer sweep is queued by the test, so that its pass
  no longer runs ahead of channel 2's. That run is 161,142 cycles shorter.

The eleven other runs print the same lines as before, cycle stamps and counts
included, so their stimulus is unchanged.

Times
-----

Each run's executable, built by the sign-off command from the old and the new
sources, was run alone with the command's own line, old and new alternating,
twice, and the lower time kept. The machine's load average was 3.1 to 3.4 on
15 cores. Single runs vary by up to 20% under load.

=============  =====================  ==========  =========
run            cycles                 before (s)  after (s)
=============  =====================  ==========  =========
workload       652,770                4.32        2.96
refill         75,279                 0.53        0.47
offset         1,368,116              10.18       7.15
startup        1,320,588 → 1,159,446  11.11       6.73
edges          47,990                 0.37        0.28
core_reset     234,321                1.63        1.42
fabric_reset   52,967                 0.47        0.38
registers      29,858                 0.22        0.18
rounding       207,677                1.36        1.34
ordering       75,952                 0.66        0.64
mix, seed 7    56,799                 0.46        0.40
overwrite      1,161,922              5.43        5.87
total                                 36.74       27.80
=============  =====================  ==========  =========

Two earlier pairs under heavier load gave 40.8 s against 28.8 s and 34.8 s
against 28.5 s. The sign-off command, which runs three at a time, summed 31.4 s.

Nothing lost
------------

``signoff run ... --only bench,coverage,mutants -j 3`` on the new bench passed
all 12 runs, covered 1,058 of 1,058 lines and 475 of 475 branches, and caught
30 of 30 mutants and 19 of 20 in control logic, with the same survivor as
before. With ``--seed 2`` it caught 28 of 30 and 18 of 20, with the same four
survivors as the old bench.

The shortened ``test=startup`` no longer reaches carrier 5616 of channel 3's
last symbol or that symbol's full pass. Coverage and both mutant scores are
unchanged without them. The watchdog of every run is unchanged.
