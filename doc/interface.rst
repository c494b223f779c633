QUEMADO-CE interface
====================

This document gives what a neighbor sees at the ports and registers of
``quemado_ce``: the handshakes, the register map, the reset of each clock
domain, and the outcome wherever two requests meet on one address or resource.
The arithmetic behind the values is in ``specification.rst``.

Clocks and modes
----------------

==============  ===========  ======================================  ==============
clock           port         functional                              scan shift
==============  ===========  ======================================  ==============
core            core_clk     869 ps (1.15 GHz) from release 2.0,     10 ns
                             941 ps (1.0625 GHz) up to release 1.3
fabric          fabric_clk   2.5 ns (400 MHz), asynchronous to core  10 ns
==============  ===========  ======================================  ==============

In scan shift, ``test_mode`` and ``scan_en`` are 1 and both clock pins carry
the tester clock in phase. In functional mode both are 0.

Releases 1.3, 2.0 and 2.1 have the same ports and latency. Release 2.1 turns
old pilots about carrier 2808 and keeps an offset through a core reset (see
"Timing offsets" and "Resets"), and reads ID as 0x5143_03LL. Releases 1.3 and
2.0 have the same function and both read 0x5143_02LL, so their speed grades
cannot be told from the registers. A block of release 2.0 or 2.1 may also be
run at any core_clk period up to 941 ps.

Ports
-----

Every input and output is registered at the block edge. "In" ports are sampled
on the rising edge of their clock, "out" ports change after it.

East edge, core clock, to and from the FFT engine:

===============  ===  =====  ============================================
port             dir  width  meaning
===============  ===  =====  ============================================
fft_valid        in   1      a carrier is offered
fft_ready        out  1      the block accepts a carrier at this edge
fft_channel      in   2      channel
fft_phase        in   2      symbol number modulo 4
fft_carrier      in   13     carrier index k, 0 to 5616
fft_re, fft_im   in   16     carrier value, two's complement
offset_valid     out  1      one-cycle strobe per timing offset
offset_channel   out  2      channel of the offset
offset_value     out  14     signed offset in samples, a multiple of 16
===============  ===  =====  ============================================

West edge, core clock, to and from the equalizer:

================  ===  =====  ==============================================
port              dir  width  meaning
================  ===  =====  ==============================================
eq_req_valid      in   1      a request is offered
eq_req_ready      out  1      the block accepts a request at this edge
eq_req_channel    in   2      channel
eq_req_carrier    in   13     carrier index k, 0 to 5616
eq_est_valid      out  1      estimate strobe, 16 cycles after acceptance
eq_est_re         out  16     estimate, I
eq_est_im         out  16     estimate, Q
================  ===  =====  ==============================================

South edge: the AHB-Lite slave on ``fabric_clk`` (``ahb_hsel``,
``ahb_haddr[7:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``, ``ahb_hsize[2:0]``,
``ahb_hwdata[31:0]``, ``ahb_hready``, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``,
``ahb_hresp``, ``ahb_hresetn``), ``core_clk``, ``fabric_clk``, ``core_rst_n``,
and test (``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``).
``scan_out`` is low whenever ``test_mode`` is 0, with no clock or reset needed.

Carrier stream
--------------

A carrier is accepted at an edge where fft_valid and fft_ready are both 1. The
engine delivers one channel's symbol at a time: every carrier 0 to 5616 of it,
in ascending order, with the same channel and phase. Gaps between carriers are
allowed. A symbol of one channel may follow a symbol of any channel.

* A pilot's sign comes from a PRBS that is loaded at each segment start
  (k a multiple of 432) and advances once for each accepted carrier. A symbol
  that skips a carrier gives wrong pilot values for the rest of that segment
  only.
* Accepting carrier 5616 of a channel marks that phase as written for the
  channel and queues a correlator pass of the channel, unless a pass of the
  channel is waiting (a running pass does not count).
* A symbol that a core reset cuts off is not completed. Its carrier 0 counts
  towards a kept offset, but it marks no phase and queues no pass, and after
  the sweep the engine starts a symbol at carrier 0.
* fft_ready can fall at any edge while the extractor's queue could overflow. Under the
  traffic of the FFT engine (at most one pilot in twelve carriers) it stays
  high outside reset.

Timing offsets
--------------

A valid pass result of channel ch (``specification.rst``, echo detector) is
applied when carrier 0 of the next symbol of ch is accepted, at edge t0. Then:

* the channel's new window center is used by every jump request of ch
  accepted at edge t0 + 8 or later, and by none accepted at t0 or earlier;
* if an offset is due, offset_valid is 1 for one cycle, after an edge between
  t0 + 1 and t0 + 8, with offset_channel = ch and offset_value = 16s;
* the engine must apply the offset from the third symbol of ch whose carrier 0
  it delivers after the strobe, and not before, by moving its window 16s
  samples later. It counts every carrier 0 of ch that it delivers, one that
  starts a symbol again after a core reset included, as the block counts them.
  The block switches the channel to its new epoch at the acceptance of that
  carrier 0, and stores that symbol's pilots under it.

The engine's FFT must deliver carrier 2808 at DC, as the carrier arrangement of
mode 3 places it, and must not compensate the move, so that carrier k of the
moved window equals the old value times exp(+j 2 pi (k - 2808) 16s / 8192). The
block turns the pilots of the old window to the new one by that factor.

No offset is sent for a channel until all four phases have been written since
its last reset or switch, and until a pass after that has given a valid result.
Offsets of one channel are at least six of its symbols apart.

Timing hold (release 1.3). While the core's copy of CTRL[3] OFFSET_HOLD is 1,
a result applied at t0 updates the center as above, but no offset is due: no
offset_valid follows and PENDING stays 0. An offset sent before the bit was set
is not withdrawn; its switch happens as above. The core's copy follows a write
of CTRL within the crossing time of "Configuration and status crossing", and
each result is applied under one value of it. Offsets resume with the first
result applied once the core's copy is 0.

Estimate requests
-----------------

A request is accepted at an edge where eq_req_valid and eq_req_ready are both
1. For a request accepted at edge t, eq_est_valid is 1 at edge t + 17 (it
changes after edge t + 16), with the estimate of that request, for every
accepted request. The latency of 16 cycles in these documents is counted so,
from the acceptance edge to the edge after which the strobe is 1.

* Within a symbol, requests of one channel must have ascending carriers
  (equal carriers are allowed). With q = k div 3, a request is a jump when its
  channel differs from the previous request's, when its q is below the previous
  q or above the previous q + 1, and for the first request after a core reset.
  A new symbol normally starts with a jump. One whose first q is the previous
  request's q or q + 1 continues the previous run and keeps its pilots.
* After a jump is accepted at edge t, eq_req_ready is 0 at edges t + 2 and
  t + 3. One request can still be accepted at t + 1. Outside reset and the
  sweep, eq_req_ready is 1 at every other edge.
* No request is accepted during a core reset or its sweep: eq_req_ready rises
  in the cycle after the sweep ends, and a request at that first edge is
  served normally.

Bank ordering
-------------

The extractor, the correlator and the interpolator share the banks. Where they
meet on one word, the outcome is:

* Interpolator against extractor. A run reads each window position once,
  when the position enters its window (all six at a jump, the newest one at
  each later step), and keeps the value for the rest of the run. A read made
  for a request accepted at edge t + 32 or later sees a pilot accepted at edge
  t, and a read made for a request accepted before edge t + 5 does not. A read
  in between may see the old or the new value of that word.
* Correlator against extractor. A pass reads the banks as they are. It is
  exact, that is equal to a pass over the words stored when the pass was
  queued, when no pilot of its own channel is accepted between its queueing and
  its end. Words of other channels do not matter.
* Extractor against extractor. A word is written once per four symbols of its
  channel, so read-modify-writes of one word never overlap. The read of a
  pilot may come before the write of the pilot before it, which is always on
  another word.
* Interpolator against correlator. Reads never change a word.

Registers
---------

The AHB-Lite slave has zero wait states for OKAY transfers. Only 32-bit
transfers (HSIZE = 2) to the word-aligned addresses below are accepted. A
transfer of another size, to an unaligned or an unmapped address, gets the
two-cycle ERROR response and changes nothing. Writes to read-only registers are ignored with OKAY.

=======  ===========  ====  ============  ==========================================
offset   name         type  reset         fields
=======  ===========  ====  ============  ==========================================
0x00     ID           RO    0x5143_03LL   [7:0] lanes L, [15:8] revision (0x03
                                          from release 2.1, 0x02 in releases 1.3
                                          and 2.0, 0x01 before), [31:16] 0x5143
0x04     CTRL         RW    0x0000_0002   [2:0] SMOOTH_SHIFT, [3] OFFSET_HOLD
                                          (release 1.3); [31:4] read 0
0x08     DETECT       RW    0x0100_201A   [7:0] THRESHOLD (fraction of the previous
                                          peak, /256), [15:8] PRE_SPAN (bins),
                                          [23:16] TARGET (signed bins),
                                          [27:24] TOLERANCE (bins); [31:28] read 0
0x10     COEF0        RW    see below     [15:0] h(2n), [31:16] h(2n+1), n = 0
...      ...          ...   ...           ...
0x30     COEF8        RW    see below     n = 8
0x40     CH0_STATUS   RO    0             [9:0] CENTER, [13:12] EPOCH, [19:16] MASK,
                                          [20] PENDING, [31:24] PASSES; other bits
                                          read 0
0x44     CH1_STATUS   RO    0             as CH0_STATUS
0x48     CH2_STATUS   RO    0             as CH0_STATUS
0x4C     CH3_STATUS   RO    0             as CH0_STATUS
0x50     CORE_STATUS  RO    0             [0] BUSY (a pass runs or is queued),
                                          [1] RUNNING (the core is out of reset and
                                          its sweep is over); other bits read 0
=======  ===========  ====  ============  ==========================================

Coefficient h(6r + j) is tap j (window position q - 2 + j) of FIR phase r, in
units of 2^-14. The reset values are the six-point Lagrange interpolator:

=====  =====  =====  ======  ======  =====  =====
phase  tap 0  tap 1  tap 2   tap 3   tap 4  tap 5
=====  =====  =====  ======  ======  =====  =====
0      0      0      16384   0       0      0
1      180    -1573  12586   6293    -1259  157
2      157    -1259  6293    12586   -1573  180
=====  =====  =====  ======  ======  =====  =====

PASSES counts the valid passes of the channel, modulo 256.

Configuration and status crossing
---------------------------------

The core uses a copy of the configuration registers. The copy is renewed
continuously, and a write to a register reaches the core within 16 fabric
cycles plus 8 core cycles after the write's data phase. Each copy is of all
registers at one fabric edge, so writes to several registers can be seen by the
core in one copy or in successive copies. The core takes the new values at a
core edge, and a request or a carrier in flight can be computed with either.
Software that changes the coefficients during traffic must accept a mixed
symbol, or change them between symbols.

The status registers show a copy of the core's state that is at most 16 fabric
cycles plus 8 core cycles old.

Resets
------

Core reset. ``core_rst_n`` is asynchronous at the pin and is synchronized in
the core domain, for assertion and release alike: the core enters reset at the
second or third core edge after the pin falls and leaves it at the second or
third edge after it rises. core_rst_n must be low across at least three rising
edges of a running core_clk, so that one of them samples it clear of both of
its changes. At power-up core_clk runs while core_rst_n is low, and the
outputs are unknown until the core has entered reset, that is, for the first
three edges of core_clk. In test mode the synchronizer is bypassed, and the
reset takes effect at the first edge. From the edge at which the core enters
reset, fft_ready, eq_req_ready, eq_est_valid and offset_valid are 0. The reset
clears every pipeline and the per-channel state, and estimates of requests
accepted before it are never given. After the reset, the core sweeps every
bank word to zero in 2,048 cycles, and fft_ready and eq_req_ready rise in the
cycle after the sweep ends. The core's configuration returns to the reset
values and is copied from the registers again within the crossing time above.

Kept offset. The FFT engine is not reset with the block, so a core reset keeps
an offset whose strobe the engine has sampled, at the edge at which the core
enters reset or before. A strobe that the reset gates off is not kept. The
block counts every carrier 0 of the channel accepted after the strobe, those
accepted at or before the edge at which the core enters reset included:

* while fewer than three have been accepted, PENDING stays 1 through the
  reset, and the channel switches at the third. After that switch EPOCH reads
  1 and CENTER reads sat(-3s, 10), since the reset has cleared both;
* once the third has been accepted, the switch counts as done, and PENDING
  reads 0 and EPOCH 0 after the reset, because the sweep removes every word of
  the old window.

Fabric reset. ``ahb_hresetn`` is the bus reset, released synchronously to
fabric_clk, and applied synchronously. At the first fabric edge at which it is
0, the registers return to their reset values, ahb_hreadyout is 1 and
ahb_hresp is OKAY. No copy to the core is made during the reset, so the core
keeps running with the configuration it last received. After the reset the
copies resume about eight fabric cycles after the release and carry the
registers' values, which are the reset values until software writes them. The
status registers read zero until the second copy after the release. A
transfer whose address phase is in the first cycle after the reset is served
normally.

Both resets. Neither reset alone touches the other domain's logic. A core
reset clears a kept offset too when ahb_hresetn is low at four fabric edges in
a row while core_rst_n is low and both clocks run, and the engine must then
drop any offset that it has not yet applied. A core reset keeps the offset
when ahb_hresetn is high from three fabric cycles before core_rst_n falls until
three core cycles after it rises. Between these two cases the outcome is free,
so the top must keep its resets to one or the other. A fabric reset during the
sweep does not count, because the core is out of reset by then.

At power-up both resets must be asserted together, with both clocks running,
and core_rst_n is released only after fabric_clk has run four cycles with
ahb_hresetn low. The holding register of the configuration copy has no reset
and holds no valid value until the first copy after a fabric reset, and a kept
offset has no value before such a reset.
