bench-1.3: the testbench on the release 1.3 RTL
================================================

The RTL of release 1.3 (commit 00a91bc) reads ID as 0x5143_0203 with three
lanes, and stores CTRL[3] as OFFSET_HOLD. The testbench of release 1.2 failed
all twelve runs on it (``signoff run signoff/quemado_ce.toml --only
design,bench``):

::

    fail run/test=workload: BENCH FAIL 4 checks failed, after: [2080] FAIL ID is 0x51430203
    fail run/test=offset: BENCH FAIL 68330 checks failed, after: [2080] FAIL ID is 0x51430203
    fail run/test=registers: BENCH FAIL 6 checks failed, after: [2080] FAIL ID is 0x51430203

Every run reads ID after power-on and expected the revision 0x01. A wrong ID
also made the testbench fall back to two lanes, so it timed every pass as
239,744 cycles instead of 161,078, and the long runs then failed on the pass
timing (``pass of channel 0 ended by 330053, but cannot end before 487203``)
and on everything that followed from it. The testbench now keeps the lane
count of a wrong ID, so a wrong revision fails one check in each run and
nothing else.

Changed expected values
-----------------------

==============  =========================================  ================  ================  ====================================
run             check                                      release 1.2       release 1.3       reason
==============  =========================================  ================  ================  ====================================
every run       ID after power-on, bits 31:8               0x514301          0x514302          revision 0x02 in ID[15:8]
registers       ID at reset, after the write tests and     0x5143_0103       0x5143_0203       revision 0x02 in ID[15:8]
                after writes to read-only registers
registers       CTRL after the write of 0xFFFF_FFFD        0x5 in bits 2:0   0x0000_000D,      bit 3 is now stored, and bits 31:4
                                                                             all 32 bits       still read 0
==============  =========================================  ================  ================  ====================================

The CTRL check is the one in ``check_all_registers``, so the same 32-bit
comparison also applies at reset (0x0000_0002) and after the error and
deselected transfers (0x0000_0006). The other writes of CTRL in the release
1.2 runs leave bit 3 at 0 (``test=mix`` and ``test=rounding`` write 0 to 7),
or fall inside the fabric reset and are dropped (``test=fabric_reset`` writes
0x1234_5679 to 0x1234_567F). In ``test=registers`` bit 3 is set while no
result is applied, so no offset moved. The model takes bit 3 from every CTRL
write, and no other expected value changed.

New tests
---------

The new tests run inside existing runs, so the bench still has twelve runs.
The hold test follows the startup run, which leaves channels 2 and 3 with a
full mask, a valid peak, no offset pending and no result waiting. Each pass of
the hold test uses the detector setting that moves the center of its channel
(threshold 26 or 100, pre-span 20, 40 or 100), and a target of 100 bins with a
tolerance of 2, so that every result is due an offset.

==================================  =======================  ============================================
test                                run                      checked
==================================  =======================  ============================================
ID and CTRL read-back               ``test=registers``       ID 0x5143_0203. CTRL reads back 0x8, 0x7
                                                             after 0xFFFF_FFF7, 0xA after 0x8000_000A,
                                                             and 0xC right behind a write of 0xFFFF_FFFC
OFFSET_HOLD and the fabric reset    ``test=fabric_reset``    CTRL reads 0x0000_000D, then 0x0000_0002
                                                             after a second fabric reset
hold set after a result is stored,  ``test=startup``,        no offset strobe, CENTER of the result,
before its carrier 0                channel 3                PENDING 0, and estimates under the new
                                                             center
hold cleared after a result is      ``test=startup``,        the offset strobe with its value, and
stored, before its carrier 0        channel 3                PENDING 1
hold set while an offset is         ``test=startup``,        the switch at the third carrier 0: EPOCH one
pending                             channel 3                higher, PENDING 0, the moved center, and
                                                             estimates in the new epoch
bit changing around a carrier 0     ``test=startup``,        26 writes of CTRL, one every fabric cycle
that applies a result               channel 2                with alternating bit 3, and the carrier 0
                                                             accepted 64 core cycles after the writes
                                                             begin. The result must be whole: its center
                                                             with the offset and PENDING, or with neither
==================================  =======================  ============================================

A copy of the configuration is taken about every third fabric cycle (the copy
gate's duty), so alternating writes change the core's copy at about every
copy, about every eight core cycles, around the carrier 0. The testbench
cannot tell which value stands at the carrier 0, so it accepts either whole
outcome, and the model then takes the carrier 0 with the value that the
outcome shows. In this run the result was applied under the hold:

::

    [1661583] carrier 0 at 1661491 under 25 changes of CTRL[3]: center 179 from 166, no offset and not pending
    [1661651] offset strobe: channel 3, -1040 samples
    [1662024] engine moves the window of channel 3 by -1040 samples

The last two lines are the result of channel 3 that was stored under the hold
and applied after the race cleared it, and its switch.

Faults
------

Both patches apply with ``patch -p1``, each in a fresh clone of this branch,
and ``signoff run signoff/quemado_ce.toml --only design,bench`` failed the
bench on each:

==========================================  ==================================================================
patch                                       bench
==========================================  ==================================================================
``tests/faults/offset_hold_dropped.patch``  15 of 16 items: ``run/test=startup``, ``[1327086] FAIL unexpected
                                            offset strobe of channel 3, value -1312``
``tests/faults/revision_restored.patch``    0 of 12 runs, each with ``FAIL ID is 0x51430103``
==========================================  ==================================================================

Other damaged copies of the RTL, run on the test that they concern, showed
that each new check fails:

====================================================  =================  =======================================================
damage                                                run                first failure
====================================================  =================  =======================================================
CTRL read-back without bit 3                          registers          ``register 0x04 reads 0x00000005, expected 0x0000000d``
bit 3 read back in bit 4 too                          registers          ``register 0x04 reads 0x0000001d, expected 0x0000000d``
no reset of the register bit                          fabric_reset       ``CTRL reads 0x0000000a after the second fabric reset``
switch held back while the bit is set                 startup            ``CH3_STATUS is 0x041f00ec, expected 0x040011af``
divider not gated by the hold                         startup            ``unexpected offset strobe of channel 3, value -1312``,
                                                                         and the race: ``center 179, pending 0, 1 offsets``
pending not gated by the hold                         startup            ``CH3_STATUS is 0x031f03ee, expected 0x030f03ee``,
                                                                         and the race: ``center 179, pending 1, 0 offsets``
hold taken when the result is stored                  startup            ``unexpected offset strobe of channel 3, value -1312``
divider gated by the bit of the cycle before          startup            none, the run passed
====================================================  =================  =======================================================

Times
-----

The testbench before the new tests (commit 44f849e, release 1.2 with the ID
and CTRL values above) and after them were built as the sign-off command
builds them and run with its command lines, three at a time, before and after
alternating, twice. The lower CPU time of each run is kept. Other work on the
machine (the timing, gate-level, DRC and synthesis runs of other builds) kept
the load average at 14 to 15 on 15 cores. The other ten runs keep their cycle counts.

==============  ==========  ==========  ==========  =========
run             cycles      cycles      before (s)  after (s)
                before      after
==============  ==========  ==========  ==========  =========
workload        652,770     652,770     4.96        5.28
refill          75,279      75,279      0.53        0.55
offset          1,368,116   1,368,116   9.00        8.59
startup         1,159,446   1,662,278   7.99        10.68
edges           47,990      47,990      0.33        0.31
core_reset      234,321     234,321     1.60        1.65
fabric_reset    52,967      53,109      0.45        0.42
registers       29,858      29,938      0.21        0.21
rounding        207,677     207,677     1.51        1.49
ordering        75,952      75,952      0.73        0.71
mix, seed 7     56,799      56,799      0.46        0.44
overwrite       1,161,922   1,161,922   6.29        6.53
total                                   34.07       36.87
==============  ==========  ==========  ==========  =========

The hold test takes three passes, one for each result that it applies, and
502,832 cycles in all. The sign-off command's ``rtl_simulation_s`` (the sum of
the runs' CPU times) was 37.8 for the new testbench in the run below, whose
coverage build ran beside the bench, and 36.9 in a run of design and bench
alone. It was 36.4 for the testbench before the new tests, in an earlier run
under similar load. At a load average of 1.8 that testbench took 27.3 s in
all, as the sum of the runs' wall times, four at a time.

Nothing lost
------------

``signoff run signoff/quemado_ce.toml --only design,bench,coverage,mutants -j
4`` on the new testbench (commit 0a6dafe):

==================  ===================  ===================
figure              release 1.2          release 1.3
==================  ===================  ===================
bench               12 of 12 runs        12 of 12 runs
lines               1,057 of 1,057       1,060 of 1,060
branches            472 of 473           474 of 475
mutants, all        30 of 30             30 of 30
mutants, control    19 of 20             19 of 20
==================  ===================  ===================

The branch still missed is ``rtl/config_sync.sv:83``, and the survivor is
mutant 101, ``run_done`` stuck at 1 in lane 0, as in release 1.2. No mutant of
the default draw falls in the new logic, so the mutant figures say nothing
about the hold tests.

Open
----

* The race cannot place a change of the core's copy on a chosen edge, because
  the crossing time is only bounded. A divider gated by the bit of the cycle
  before the carrier 0 passed. The race catches such a skew only when the
  copy changes at that edge, about one time in eight.
* In this run the race applied its result under the hold, so channel 2 sent
  no offset, and its switch under the hold did not run.
* The interface gives CTRL's fields and its reset value 0x0000_0002, but does
  not say that the other bits read 0, which the test requires.
* The gate-level runs of the sign-off command were not made, and the hold
  test adds three passes to each of them.
