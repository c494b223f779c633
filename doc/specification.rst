QUEMADO-CE specification
========================

QUEMADO-CE is the channel estimator of a four-tuner ISDB-T gateway. It takes
the carrier stream of the shared FFT engine, keeps the scattered pilots of four
mode 3 channels in four pilot banks, measures each channel's delay profile, and
answers the equalizer's requests with one interpolated channel estimate per
cycle. It is hardened flat as one ASAP7 block, ``quemado_ce``, with four
``fakeram7_2048x39`` memories, in two speed grades: 1.15 GHz (869 ps) from
release 2.0, and 1.0625 GHz (941 ps) up to release 1.3. Release 2.1 is the
1.15 GHz grade with the epoch turn about carrier 2808 and the offset kept
through a core reset.

The ports, registers and the rules that a neighbor can observe are given in
``interface.rst``. This document gives the arithmetic, the units and the
physical plan. The reference model (``model/ce_model_pkg.sv``) follows this
document, and the RTL is bit-exact with it.

ISDB-T facts used
-----------------

The following facts are taken from ARIB STD-B31, *Transmission System for
Digital Terrestrial Television Broadcasting*, in its sections on the OFDM frame
structure of mode 3 and on the scattered pilot (SP) and its modulation.

* Mode 3 has 5,617 carriers per symbol (carrier index k = 0 to 5616), in 13
  segments of 432 carriers, plus the continual pilot at carrier 5616. The FFT
  size is 8,192 and the useful symbol time Tu is 1,008 us at 512/63 MHz.
* The scattered pilot of symbol n is on every carrier with
  k mod 12 = 3 x (n mod 4).
* A pilot is BPSK: its value is (4/3) x 2 x (1/2 - w(k)), where w(k) is the
  output of the PRBS generator x^11 + x^9 + 1 for that carrier.
* The generator is loaded at the first carrier of each segment with that
  segment's initial value. In the 13-segment arrangement these initial values
  continue one sequence that starts from all ones at carrier 0, and the values
  below were computed that way.

PRBS convention: an 11-bit register g[10:0] gives w = g[0]; the next state is
{g[0] ^ g[2], g[10:1]}. The register is loaded at every carrier with
k mod 432 = 0 and k < 5616 with the value for segment position k / 432, and
otherwise advances once for each accepted carrier of the symbol.

===========  ======  ===========  ======  ===========  ======
position     value   position     value   position     value
===========  ======  ===========  ======  ===========  ======
0            0x7FF   5            0x736   10           0x312
1            0x6E5   6            0x10B   11           0x7A5
2            0x4A0   7            0x73D   12           0x09C
3            0x389   8            0x353
4            0x119   9            0x5D2
===========  ======  ===========  ======  ===========  ======

Carrier 5616 takes the 433rd output of the sequence of position 12. The
extractor needs the sign only at pilot carriers, but the register advances on
every carrier, so the engine must deliver every carrier of a symbol (see
``interface.rst``).

Numeric conventions
-------------------

Every value is two's complement unless it is called unsigned.

* rnd(x, n) is x / 2^n rounded half up, that is floor((x + 2^(n-1)) / 2^n),
  for n >= 1, with an arithmetic shift for negative x.
* sat(x, w) clamps x to [-2^(w-1), 2^(w-1) - 1].
* Every narrowing is sat(rnd(x, n), w). Where a range below shows that
  saturation cannot occur, the RTL may omit the clamp.

Twiddles
~~~~~~~~

The table holds T[i] = round(2047 x cos(2 pi i / 512)) for i = 0 to 127, 12-bit
signed (T[0] = 2047). Let t(i) = T[i] for i < 128 and t(128) = 0. For a 9-bit
angle a = 128 x quadrant + i:

=========  ============  ============
quadrant   cos512(a)     sin512(a)
=========  ============  ============
0          t(i)          t(128 - i)
1          -t(128 - i)   t(i)
2          -t(i)         -t(128 - i)
3          t(128 - i)    -t(i)
=========  ============  ============

A rotation by +a turns (x, y) into (x C - y S, x S + y C), with C = cos512(a)
and S = sin512(a). A rotation by -a is (x C + y S, y C - x S).

Pilot numbering and bank words
------------------------------

Pilot m = k / 3 for the carriers with k mod 3 = 0 (m = 0 to 1872). Over four
consecutive symbols every pilot position is written once: pilot m belongs to
phase m mod 4 and lives in bank m mod 4 at address {channel, m div 4} (11 bits,
channel in bits 10:9). Any four consecutive pilots are in four different banks.

A bank word is {epoch[1:0], valid, I[17:0], Q[17:0]} (39 bits). The reset sweep
writes all zeros. A word with valid = 0 reads as zero in every unit.

Per-channel state
-----------------

Each channel ch has this state, kept in the echo detector and read by the other
units:

==========  =====  ==================================================
name        bits   meaning
==========  =====  ==================================================
E           2      window epoch, advanced by one at each offset switch
A[0..3]     9 x 4  window position of each epoch, in units of 16 samples, mod 512
c           10     window center in half bins, signed
mask        4      phases whose symbol has completed since reset or switch
peak        36     largest bin power of the last valid pass, unsigned
peak_valid  1      peak holds a valid pass
pending     1      an offset has been decided and its switch has not happened
sent        1      the pending offset's strobe has left the block
count       2      carriers 0 of the channel accepted since the offset was decided
s           9      the pending offset in units of 16 samples, signed
==========  =====  ==================================================

A core reset keeps sent, count and s, sets pending to sent, and clears the
rest (see "Reset"). For a word of epoch e that the interpolator reads on
behalf of a reference epoch R, the shift since the word's epoch is
s(e) = (A[R] - A[e]) mod 512.

Phases are referred to carrier 2808, which the FFT engine delivers at DC. Pilot
m has the index u = (m + 88) mod 512, which is m - 936 modulo 512, since
936 = 2808 / 3.

Pilot extractor
---------------

A carrier (channel ch, phase p, index k, value Y) is a pilot when
k mod 12 = 3p. Its least-squares estimate, four times the channel response, is

    LS = 3 x Y if w(k) = 0, and LS = -3 x Y if w(k) = 1,

for I and Q alike. The range is [-98,304, 98,304], so LS is exact in 18 bits.

The extractor reads the old word at address {ch, k div 12} of bank p and writes

* {E, 1, LS} if the old word has valid = 0 or an epoch other than E;
* otherwise {E, 1, new} with new = old + rnd(LS - old, shift) for
  shift = 1 to 7, and new = LS for shift = 0.

E is the channel's epoch at the carrier's acceptance and shift is the
configured smoothing shift. new lies between old and LS, so it needs no clamp.

The extractor sets bit p of the channel's mask when it accepts carrier 5616 of
the channel, and it asks the correlator for a pass of that channel at the same
time.

Delay-profile correlator
------------------------

Delay bin d (0 to 255) spans 1/256 of the alias span Tu/3 = 336 us, that is
32/3 samples at the FFT rate. A path at bin d turns the pilots by d/256 of a
turn per pilot, which is 2d steps of the 512-point table.

The L lanes cover bins gL to gL + L - 1 in group g, for g = 0 to
ceil(256/L) - 1; lanes of bins 256 and above are idle. For each group a pass of
channel ch reads pilots m = 0 to 1872 of ch in order, one per cycle when the
bank is free, and every lane takes the same word. Lane l of group g
(d = gL + l) forms, for each word (I, Q):

    a       = (2 x d x m) mod 512
    prod_re = rnd(I x C - Q x S, 5)
    prod_im = rnd(I x S + Q x C, 5)

with C and S of angle a. The full products are below 2^29 in size, so prod is
25 bits.

A word is not turned for its epoch. A pass is used only when it is valid, which
needs a full mask at its start and its end and no switch between them (see
"Echo detector"), and the mask is cleared at every switch, so every word that a
valid pass reads was stored in the channel's current epoch.

The 1,873 pilots are split into eight runs: run j = 0 to 6 holds m = 234j to
234j + 233, and run 7 holds m = 1638 to 1872 (235 pilots). Each lane
accumulates its products over a run in two 36-bit accumulators, which are
cleared at the start of each run. At the end of a run

    r_re = sat(rnd(acc_re, 17), 16)
    r_im = sat(rnd(acc_im, 17), 16)
    run power = r_re^2 + r_im^2

and the bin power P(d) is the sum of the eight run powers (unsigned, at most
2^34, held in 36 bits). Splitting the sum into runs of about 1/8 of the pilots
widens each bin's response to about one bin, so that a path between two bins
loses about 3 dB instead of falling into the nulls of a full-length coherent
sum.

Passes are queued in the order of their requests. A request is dropped while a
pass of the channel is waiting, and a running pass does not count, so a carrier
5616 during the channel's own pass queues another. One pass takes
N = ceil(256/L) x 1,873 cycles plus the cycles in which the pilot's bank is
taken by a unit of higher priority. When carrier 5616 is accepted at edge t
with the correlator idle, the core's BUSY is 1 from edge t + 3, the detector
takes the pass start (THRESHOLD, mask and epoch) at edge t + 5, and without
stalls the pass ends at edge t + N + 23 at L = 3 and t + N + 22 at L = 2 (the
end edge holds for these two lane counts). At that edge the detector stores
peak, the result and PASSES of a valid pass, and BUSY falls unless another
pass waits.
The registers show BUSY and PASSES after the status crossing.

Echo detector
-------------

At the start of a pass the detector computes the threshold

    T = floor(peak x THRESHOLD / 256)

of the channel, from its own previous peak, with THRESHOLD as it is at the
pass start. For every bin of the pass it marks map bit d when P(d) > T, and it
keeps the largest P(d) of the pass. PRE_SPAN is applied to each group of L bins
as it is marked, so a write of DETECT during a pass can split the pass between
the old and the new span: change PRE_SPAN while CORE_STATUS.BUSY is 0.

Delays are known only modulo the alias span. The detector cuts the circle of
bins at the programmable PRE_SPAN: bin d has the signed position
pos(d) = d - 256 for d >= 256 - PRE_SPAN and pos(d) = d otherwise. The earliest
echo e is the least pos(d) of the marked bins, and the latest echo l the
greatest. Because the cut is set from the tracked FFT window and the guard
interval, an echo beyond half the alias span (168 us) is still taken as a
post-echo when PRE_SPAN is set for it.

A pass is valid when the channel's mask was full (all four bits) at both its
start and its end, and the epoch did not change during it. At the end of a
valid pass the detector stores its largest power as peak and sets peak_valid.
If peak_valid was already set at the start of the pass and at least one bin was
marked, the pass also has a result: the center c = e + l (half bins) and the
earliest echo e. No result is kept while pending is set.

A result is applied when the extractor accepts the next carrier 0 of that
channel (the next symbol): the channel's c takes the new value. At the same
time, if abs(e - TARGET) > TOLERANCE (bins), the detector computes

    s = floor((4 x (e - TARGET) + 3) / 6)

that is 2(e - TARGET)/3 rounded half up, sends offset_value = 16 x s for the
channel on the offset port, and sets pending. s lies in [-255, 255]. From
release 1.3, no offset is due while the core's copy of CTRL[3] OFFSET_HOLD is
1: the center is applied, and no offset is sent and no pending set.

A result is always applied whole, its center with its own offset decision. A
result stored while an earlier one of the channel is still waiting replaces
it, and the earlier one is never applied. A carrier 0 accepted at the edge at
which a result is stored, or later, applies it. When the result replaces a
waiting one, a carrier 0 accepted at either of the two edges before the store
applies neither, and the new result waits for the channel's next carrier 0.

Offset switch. The FFT engine applies an offset from the third symbol of that
channel whose carrier 0 it delivers after the offset strobe. When the extractor
accepts that carrier 0, the channel switches:

    E      <- E + 1 (mod 4)
    A[E+1] <- (A[E] + s) mod 512
    c      <- sat(c - 3s, 10)
    mask   <- 0,  pending <- 0

The carriers of that symbol are stored under the new epoch. A window moved s x
16 samples later moves every path 3s half bins earlier, which is why c moves by
-3s. By the shift theorem of the DFT it also turns carrier k by (k - 2808) x s
table steps, so an old word of pilot m needs a turn of 3(m - 936)s = 3us steps
to match a new one. A turn of 3ms alone, which refers the phase to carrier 0,
exceeds that by 248s steps (mod 512) in every old word.

Because the mask is cleared, no pass has a result until all four phases have
been written again in the new epoch, so offsets of one channel are at least six
symbols apart.

Frequency interpolator
----------------------

Requests and runs
~~~~~~~~~~~~~~~~~

A request for channel ch and carrier k has q = k div 3 and r = k mod 3. It uses
window positions q - 2 to q + 3 and FIR phase r. A position p outside 0 to 1872
takes the pilot mirrored about the edge: source(p) = -p for p < 0 and
source(p) = 3744 - p for p > 1872. The mirrored pilot is derotated as its source
pilot.

A request continues the run of the request before it when both have the same
channel and q is that request's q or q + 1; it then needs at most the one new
pilot at position q + 3. Any other request, and the first after a core reset,
starts a run (a jump) and reads all six pilots. At a jump the interpolator
takes the channel's center c and its current epoch R = E as the run's
reference, and it keeps them for every request of the run. A new center or a
switch therefore takes effect at the channel's next jump, which is at the
latest the first request of the next symbol.

Derotation
~~~~~~~~~~

A pilot word (I, Q, e) read for source pilot m, with index u, in a run with center c and
reference epoch R is turned by

    a = (u x (c + 3 x s(e))) mod 512

so D = (sat(rnd(I C - Q S, 11), 18), sat(rnd(I S + Q C, 11), 18)). The
positions A[] are the channel's at the time of the read, so a word written
after a switch in the middle of a run is still turned to the run's reference
epoch.

FIR and rerotation
~~~~~~~~~~~~~~~~~~

The eighteen coefficients h[r][j] (16-bit, value / 2^14) come from the
registers. For the window D(q - 2) to D(q + 3):

    F    = sat(rnd(sum over j of h[r][j] x D(q - 2 + j), 14), 18)    (I and Q)
    rho  = ((q + 88) x c + floor((2 x r x c + 3) / 6)) mod 512
    est  = sat(rnd(F turned by -rho, 13), 16)

where rho is (k - 2808) x c / 3 rounded half up, mod 512, and "turned by -rho" is the
rotation by -rho above before rounding. The shift of 13 takes out the table's
2^11 and the factor of four of the stored pilots.

Pipeline and read schedule
~~~~~~~~~~~~~~~~~~~~~~~~~~

The interpolator has three read lanes, each with its own derotator and twiddle
table, and always wins arbitration. Cycles count from the edge at which a
request is accepted (edge 0).

=====  ===========================================================
edge   stage
=====  ===========================================================
1      q and r, jump detection, eq_req_ready update
2-4    read slot: bank address registers
+1     SRAM samples the address
+2     read register of the bank
+3     bank select, transport to the band, epoch select and twiddle lookup
+4     derotation products
+5     derotated pilot in the window
9      FIR taps and coefficients registered
10     FIR products
11     FIR sum
12     FIR rounding
13     rerotation products
14     rerotation sum
15     rounding and saturation
16     output register, eq_est_valid
=====  ===========================================================

The read register of a bank is placed by the flow between the macro and the
band, 98 to 148 um from the read-data pins in the trial of release 2.0, which
splits the transport between edges +2 and +3. The SRAM's timing view is
typical only and gives its read delay whatever the load, so slack on paths
through the macro is an estimate.

A request's read slot starts at edge 2, or at edge 3 when the request accepted
one cycle before was a jump. A continuing request uses one lane in that slot. A
jump uses all three lanes in that slot and the next one (pilots q - 2 to q and
q + 1 to q + 3). Mirrored positions that name the same source pilot share one
read. The latest slot is edge 4, whose pilot reaches the window at edge 9, so
every request meets the same 16-cycle latency.

eq_req_ready is low at the two edges that follow a jump's acceptance by two and
three cycles, so at most one request is accepted behind a jump, and two jumps
in a row use four consecutive slots. The window is a ring of eight derotated
pilots per run, with two rings that alternate at each jump. Section
"Latency and schedule" below shows that no write reaches a ring entry before
the last request that needs it has read it.

Bank arbiter
------------

For each bank and cycle the grant goes to an interpolator lane, else the
extractor (read or write), else the correlator. A denied extractor or
correlator access waits. The interpolator never needs the same bank twice in
one cycle.

Registers and synchronization
-----------------------------

The register file is in the fabric domain. ``config_sync`` copies the whole
configuration to the core continuously: the fabric side captures every
register into a holding register and toggles a request; the core side sees the
toggle through a two-flop synchronizer, loads its copy from the holding
register, and toggles an acknowledge back. The holding register does not change
while a copy is outstanding, so the core never loads a mixed configuration.
``status_sync`` does the same in the other direction for the status registers.

Reset
-----

``core_rst_n`` is taken through ``reset_sync``, two flip-flops without an
asynchronous clear, so the core enters and leaves reset on a core clock edge.
Every core register takes the synchronized reset synchronously, and the port
handshake outputs are also gated after their flip-flops by it. In test mode the
synchronizer is bypassed. After reset the core writes every bank word to zero
(2,048 cycles, all banks at once) and only then raises fft_ready and
eq_req_ready.

The FFT engine is not reset with the core, so a core reset keeps the switch of
an offset whose strobe has left the block. sent is set at the first edge after
the strobe's cycle, which is also the edge at which the engine samples it, so
a strobe in the last cycle before the reset is kept and a strobe that the
reset gates off sets nothing. In the first cycle of a reset the detector still
counts the carriers 0 that were accepted at or before the edge at which the
core entered reset but had not yet reached it, which are those of the last
three edges. For each channel with sent = 1, count is then advanced, or, if
the carrier 0 is the third, the switch counts as done and sent is cleared,
because the sweep removes every word of the old window. pending then takes the
value of sent, and s and count stand. The channel switches at the third
carrier 0 as without the reset, with E, A[] and c counted from zero.

A reset of both domains together clears sent, pending, count and s too. The
fabric side registers ahb_hresetn, and the core takes it through a two-flop
synchronizer in ``config_sync``. In every cycle of a core reset in which the
synchronized bus reset is 1 they are cleared, and the clear wins over the
count of that cycle. This sets them at power-up, where core_rst_n is released
only after fabric_clk has run four cycles with ahb_hresetn low, which leaves
more than two core cycles of margin beyond the synchronizers' latency.

``ahb_hresetn`` is synchronous to ``fabric_clk`` and is applied synchronously.

Clock gating
------------

Clock gates are ICG cells (``ICGx1_ASAP7_75t_L``) behind ``clock_gate``. Each
gate's enable is latched while the clock is low, and its test enable is
``scan_en``, so that every gate is open through scan shift. Every enable of a
core gate in front of registers with a reset includes the synchronized reset,
so a reset always reaches the registers behind a closed gate on the next edge.

=====================  =========  ====================================  ======
gate                   registers  enable                                duty
=====================  =========  ====================================  ======
``u_correlator``       1,053      a pass is running (``pass_on``); the  98.8%
``u_lane_gate``                   lanes have no reset
``u_interp``           2,928      a request is in the port register or  98.8%
``u_pipeline_gate``               in a pipeline stage, or an estimate
                                  is valid
``u_registers``        320        a write is pending, or                0.0%
``u_register_gate``               ``ahb_hresetn`` is low
``u_bank0`` to         the SRAM   ``enable_q``, the SRAM's ``ce_in``    33.2 to
``u_bank3``                       before test mode, so that the SRAM    33.9%
``u_clock_gate``                  sees exactly the edges of its reads
                                  and writes, the reset's zero fill
                                  included
``u_extractor``        584        a carrier in the port register, a     3.4%
``u_pipeline_gate``               symbol event, a pilot in the decode
                                  stage, a queued, open or held bank
                                  access, a read in flight, or a word
                                  in the smoothing stages
``u_detector``         752        a symbol event in the event           0.1%
``u_state_gate``                  registers, a pass start, end or bin
                                  group, the threshold multiply, or
                                  the offset divide
``u_config_sync``      320        a new copy is seen (``req_sync``      12.4%
``u_copy_gate``                   differs from ``req_seen``)
``u_status_sync``      102        ``req`` equals ``ack_sync``           12.4%
``u_hold_gate``
=====================  =========  ====================================  ======

The registers are counted behind each gate in the synthesized netlist, and
the duty is the share of cycles with the enable high in ``test=workload``
(``make gating-lockstep``). Of the 7,723 registers of release 1.3, 6,059
(78.5%) are behind a gate, 1,758 of them behind the four gates of release 1.1
(7,720, 6,057 and 1,757 up to release 1.2). All but ``u_registers`` are in the
core_clk domain. In the layout of release 1.3 the three new registers are spare
flip-flops: the register bit on a leaf of ``u_register_gate``, the holding bit
on the free fabric clock, and the core copy on a leaf of ``u_copy_gate``.

These stay on the free clock: the two stages of ``reset_sync``, the
synchronizers and ``req``, ``req_seen`` and ``settle_count`` of the two copies,
every port register, the extractor's copies of the epoch and the switch flags
and ``fft_ready_q``, the detector's event registers, its carrier 0 decisions
(``switch_due_q``, ``error_q``, ``offset_due_q`` and the switched position and
center), its result wait and its offset port register, and the registers of the
banks and the arbiter. A register behind a gate either holds its value while
the gate is closed, or holds a value that nothing reads until the gate has
opened again, so the ports see the same values in every cycle as without the
gates. The configuration copy keeps its load enable at the data pin as well,
so its crossing stays qualified there.

The SRAM's Liberty charges its clock pin on every edge, whether ``ce_in`` is set
or not, so the bank gates take the largest part of the saving. The read data
stays in the read register, which loads only after a read, so a closed gate can
never return a stale word.

Two other measures were weighed against the split and not taken. The leakage
of the standard cells was 0.14 mW at TT in release 1.0.1, so trading SLVT cells
for slower ones would recover little. The correlator lanes run in 98.8% of the
workload's cycles and stall only where a bank is taken, so isolating their
multiplier operands while stalled would act on few cycles.

Sizes and budgets
-----------------

Throughput
~~~~~~~~~~

The shortest mode 3 symbol (guard 1/32) is 1,039.5 us, or 1,104,468 cycles at
941 ps and 1,196,202 at 869 ps. The refresh limit stays 1,104,468 cycles at
both clocks. One pass takes ceil(256/L) x 1,873 cycles without stalls.

=====  ======================  ================
L      four passes (cycles)    share of symbol
=====  ======================  ================
2      958,976                 86.8%
3      644,312                 58.3%
4      479,488                 43.4%
=====  ======================  ================

The correlator is stalled only where its bank is taken. The interpolator reads
at most one pilot per three carriers plus six per jump, about 8,000 reads per
channel symbol, and the extractor makes 3,752 accesses per channel symbol, so
stalls cost about 1% of a symbol per channel and L = 2 keeps about 10% in
hand. The limit of 1,104,468 cycles holds for the equalizer's traffic, at most
5,617 requests per channel symbol, jumps included. The testbench measures four
passes started together under such traffic (FIGURE refresh_cycles). A stream in
which every request is a jump is legal at the ports, but it asks for far more
estimates than the channels have carriers and can stall the correlator past
the limit.

Latency and schedule
~~~~~~~~~~~~~~~~~~~~

The latency is 16 cycles for every request, one under the limit of 17. The
derivation of the slots: a request x reads in slots x + 2 + D(x) and, for a
jump, x + 3 + D(x), where D(x) = 1 when the request at x - 1 was a jump. A jump
at x - 1 holds ready low at x + 1 and x + 2, so

* a jump at x - 1 uses x + 1 and x + 2, and x starts at x + 3;
* a delayed request at x - 1 implies a jump at x - 2, which blocks x;
* a request at x - 2 that is not a jump uses slot x or x + 1, below x + 2.

No slot ever holds more than three reads, and three consecutive positions name
at most three source pilots, which lie in three different banks.

Ring safety: request x reads its window after edge x + 9. Requests of the same
run write position q(x) + 4 and above, which meets x's entries modulo 8 only at
q(x) + 6, needed by a request at x + 3 or later, whose write comes at edge
x + 10 at the earliest. A ring is written again by the second jump after x; a
jump at x + 1 holds ready low at x + 3 and x + 4, so that second jump writes at
edge x + 10 or later.

Area and lanes
~~~~~~~~~~~~~~

The estimate before synthesis was 46,000 cells at L = 2, with about 4,500 for
each further lane. The third derotator of the interpolator adds about 2,500.
Trial synthesis at 941 ps gave 48,312 cells at L = 2 and 51,379 at L = 3
(about 3,070 a lane), so L = 3 comes nearest the planned 50,000 and is the
design's value (``runs/``). Later builds moved the count by up to 3,000 cells
as synthesis traded area for timing (54,028 at L = 3 in run synth-03, and
52,609 for the frozen RTL). Of the synth-03 count, the interpolator is about
26,600 cells, the correlator 12,200, the configuration and status copies with
the register file 4,500, the detector 3,900 and the extractor 2,500.

Die
~~~

At RTL freeze the synthesized standard cells take 7,333 um2 and the four
macros 13,548 um2. At 54% starting utilization the core is 38,668 um2, and with
the 5:1 aspect and a 1.08 um margin the die is 89.262 x 446.310 um, 39,839 um2
(1,653 sites by 1,653 rows). From freeze on the outline is fixed
(``DIE_WIDTH`` in ``flow/flow.mk``), and the floorplan stage reports the
utilization that a netlist gives in it.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit 04bdfaa, which removed the correlator's epoch
correction (review item L1). Synthesis of that RTL gives 52,609 cells by the
sign-off command's count (run signoff-02), 7,720 of them registers. After
freeze an RTL change needs a reason from a report, a review finding or a
failing test, and coverage runs in CI with the rest of the testbench.

One change followed freeze, at commit b0c3073, for review item L2: a result
stored over a waiting one restarts the detector's two-cycle wait
(test=overwrite failed before it). It moved synthesis to 51,875 cells (run
signoff-04) and left the outline as it was.

A second change followed for release 1.1, for the reason of a report: the power
split of release 1.0.1 (``runs/power-split-1.0.1.rst``) showed the SRAM clock
pins and the idle register groups as the largest parts that clock gating could
recover. The change adds the eight clock gates of "Clock gating" and nothing
else (see "Release 1.1" below).

Release 1.0
~~~~~~~~~~~

Release 1.0 is the frozen RTL with its one later fix, laid out as at commit
addbf54: the port buffers beside the input pins and the scan enable repaired
for slew on the routed wires. Neither change touched the RTL or the outline.
The release commit and its whole sign-off run are named in the README.

Release 1.0.1
~~~~~~~~~~~~~

Release 1.0.1 keeps the RTL of release 1.0. Synthesis names the bits of eight
interpolator arrays by row and bit, as the sign-off's rtl check reads the
sources, which moved synthesis to 50,810 cells by the sign-off command's count
(run signoff-07) and rebuilt the layout from it on the same outline. The
release commit and its whole sign-off run are named in the README.

Release 1.1
~~~~~~~~~~~

Release 1.1 changes the RTL for power, for the reason given by the power split
of release 1.0.1 (``runs/power-split-1.0.1.rst``, from the sign-off's power run
of signoff-07): of 49.2 mW, the four SRAM clock pins took 11.4 mW whether a bank
was enabled or not, while each bank was enabled in about a third of the cycles
of the workload, and the extractor, the detector and the two copies kept 2,100
registers clocked in every cycle while idle for most of it. The change adds the
eight clock gates of "Clock gating" and no other function. Synthesis of it
gives 50,553 cells, and the layout is rebuilt on the same outline.

Release 1.2
~~~~~~~~~~~

Release 1.2 keeps the RTL of release 1.1 and makes the block ready for a
metal-only ECO: the base layers carry spare islands ("Spare cells and ECO"),
and a scripted stage connects spares in the metal layers. The layout is rebuilt
on the same outline, with each bank gate fed from higher in the tree and the
input buffers beside their pins ("Clocking").

Release 1.3
~~~~~~~~~~~

Release 1.3 changes the function in two places, and is made as a metal-only
change on the base layers of release 1.2: the same cells in the same places,
with spare cells of the base connected in the metal layers.

* **CTRL[3] OFFSET_HOLD** (RW, reset 0) holds the FFT timing while a tuner is
  retuned. While the core's copy of the bit is 1, the detector sends no timing
  offset and sets no pending. A result is still applied as usual, its center
  included, and only its offset decision is dropped. An offset already sent is
  not withdrawn, and its switch happens as before. Offsets resume with the
  first result applied after the core's copy of the bit is 0 again.
* **ID[15:8] is the revision**: 0x01 up to release 1.2 and 0x02 from release
  1.3, so ID reads 0x5143_02LL. ID[31:16] stays 0x5143 and ID[7:0] the lane
  count.

The bit travels to the core with the rest of the configuration. It is bit 319
of the holding register and of the core's copy in ``config_sync``, so the core
never loads a mixed configuration, and it reaches the core within the crossing
time of "Configuration and status crossing". A result is applied at one core
edge: its center, the clearing of its result, and the pending and offset
decision are all registered at that edge, from the one value of the core's
copy that stands in that cycle. The hold term is an AND of the registered
offset decision of the applying channel with the inverted bit, ahead of both
the pending set and the divider that computes the offset. The offset port's
register, the switch and its count are untouched.

The RTL change is the least that the function needs: three flip-flops (the
register bit, its holding bit and its core copy) and the gates of their load
enables, the read-back of the bit, the hold term, and the revision's two bits
in the read multiplexer.

Spares taken
^^^^^^^^^^^^

The change takes the following spares of the base. Each flip-flop is clocked
from a leaf of its own clock: the register bit from the register file's gated
clock, the holding bit from the free fabric clock, and the core copy from the
copy's gated clock, whose enable it shares with the other 319 bits of the copy.

==================  ======  ==========================  =====================================
function            island  spares                      note
==================  ======  ==========================  =====================================
register bit        01      SDFHx1, AOI22, 2 INV,       the select takes the written bit and
                            NAND2                       QN inverted and gives the next value;
                                                        the NAND2 and an INV add the
                                                        synchronous reset
read data of        01      OAI21                       ORs the word-1 select and the next
CTRL[3]                                                 value into bit 3
revision            01, 03  NAND2; TIELO                bit 9 gains the word-0 term; the
                                                        word-0 input of bit 8 moves to the
                                                        low tie of island 03
holding bit         00      SDFHx1, AOI22               the copy_start select, from the QN
                                                        pins
core copy           00, 02  SDFHx1, NOR2, 4 BUFx4       the copy's load term, whose
                                                        complement also clears it in reset;
                                                        the buffers delay the holding bit for
                                                        hold in shift mode
to the detector     08, 28  INV, BUFx4                  one gate about every 110 um
hold term           51      NOR2, INV                   on the selected offset decision
==================  ======  ==========================  =====================================

Every flip-flop holds the register's own value, not its complement, so that
each one matches its register of the synthesized RTL one to one.

Each flip-flop taken into use joins the nearest scan chain in the metal
layers, between two cells of that chain. The islands taken are given with the
ECO's record in the README.

Later releases
^^^^^^^^^^^^^^

The revision is folded into the read multiplexer, so changing it in metal
takes a gate. A later release that is laid out again from its RTL can make the
revision cheap to change: the eight revision bits would each be driven by a
tie cell of their own, kept apart by a keep attribute, placed beside the
read multiplexer of ID and left out of logic optimization, so that a later
metal-only release changes a bit by moving one wire from the low tie to the
high one. Releases 1.3 to 2.1 do not build this.

Release 2.0
~~~~~~~~~~~

Release 2.0 is the 1.15 GHz speed grade of the block: the RTL of record laid
out again on every layer for core_clk at 869 ps, as a drop-in for release 1.3.
Function, outline, pins, pin order and the 16-cycle latency stay as in
release 1.3, and ID stays 0x5143_02LL. Release 1.3 remains the 1.0625 GHz
grade.

Targets
^^^^^^^

====================  ==========================================================
target                value
====================  ==========================================================
core_clk, func mode   869 ps at SS (1.151 GHz), setup met at SS, TT and FF with
                      28 ps of setup uncertainty and 5% OCV; 941 ps stays the
                      longest period that the block may be run at
port budgets          the outside delays of "Port budgets", so 539 ps inside for
                      fft_* and 493 ps for offset_* and eq_*; port registers
                      within 5% of 869 ps (43 ps) of the mean arrival
power                 at most 44.4 mW on the workload at TT
outline               89.262 x 446.310 um, starting utilization 54% within the
                      floorplan check's 0.5%, pins at release 1.3's places,
                      layers and order
latency, refresh      16 cycles for every request; refresh as locked
the rest              as release 1.3: fabric_clk, scan shift, hold
                      uncertainty, layers, SLVT at most 35%, IR drop, slices,
                      scan balance and spares
====================  ==========================================================

The power goal keeps the energy per cycle of release 1.1's goal: 41.0 mW at
941 ps is 38.6 pJ a cycle, and 38.6 pJ at 869 ps is 44.4 mW. Release 1.3 drew
38.58 mW on the workload at 941 ps (run signoff-10), 36.3 pJ a cycle. The
logic and the clock tree switch per cycle, so at a fixed energy per cycle
their power grows with the clock, while leakage and the SRAMs' estimate do
not.

Trial
^^^^^

The trial (``runs/trial-2.0.rst``) laid out the release 1.3 RTL at 869 ps in
release 1.3's floorplan. Synthesis at high effort also builds at medium effort
and kept the medium build, with 53,953 cells and a starting utilization of
54.62%, over the outline, and 22 failing endpoints at placement (WNS -34.9
ps). The high build alone has 52,036 cells, starts at 54.28% and places with
11 failing endpoints (WNS -23.0 ps, TNS -153.8 ps), so synthesis keeps the high
build from release 2.0 on. The same choice made release 1.3's synthesis 2,591
cells larger than release 1.2's, in units whose RTL had not changed. With the
high build, the failing endpoints at placement are:

==========================  =====  =========  =================================
stage                       count  worst ps   path
==========================  =====  =========  =================================
correlator squarers         6      -23.0      16 x 16 square in one cycle
correlator lane products    4      -22.4      twiddle register to two
                                              multipliers
detector divider            1      -3.6       dividend and multiply by 683
==========================  =====  =========  =================================

After the tree, repair and routing the trial met 869 ps by the flow's own
extraction (+18.5 ps at SS), with the worst paths spread over the extractor,
the interpolator, the detector and the correlator. The RTL fixes below take
the failing stages off the placement's list, so that the repair starts from a
placed layout that meets timing.

RTL changes
^^^^^^^^^^^

No port gains or loses a cycle, and the interpolator, whose read schedule
"Latency and schedule" derives, is not changed. The plan put three changes
forward, one for each failing stage of the trial. The review ("Release 2.0
plan review" in ``design_review.rst``) built each one alone and all three
together, and only the squarers' change is kept:

* **Squarers.** A run result x of 16 bits is split into a signed high byte h
  and an unsigned low byte l, x = 256h + l. The operand stage, which selects
  the lane, now also forms h^2, l^2 and h x l, and registers h^2 and l^2 side
  by side as one word 65,536h^2 + l^2 (l^2 < 65,536) with h x l (16 bits
  signed). The square stage adds 512 (h x l) to that word. The squares keep
  their cycle. The whole square failed at -23.0 ps at placement in the trial.
  With all three changes both stages placed at about +40 ps, and with this
  change alone the square stage placed at -7.9 ps and the routed block had
  +24.0 ps by the flow's extraction (+28.1 ps at sign-off, run signoff-11).
  The starting utilization is 54.36%.
* **Lane products** (not kept). One twiddle register for each multiplier
  took the lane products from -22.4 to +13.6 ps at placement, but alone it
  started at 54.63%, outside the outline's tolerance. After routing, the
  trial's lane products already had +27.1 ps.
* **Divider** (not kept). Registering the dividend 2(e - TARGET) + 769 instead
  of e - TARGET removed no logic level, since synthesis had folded the
  doubling and the constant into the multiply by 683, and it made the placed
  divider worse (-14.0 ps) and added 677 cells. After routing the trial's
  divider had +33.5 ps.

The interpolator's angle multiplexer (``lane_lag``) and the detector's TARGET
subtraction failed only in the medium build, and are watched at each
placement with the window select (``lane_entry`` to ``fir_tap``), the
extractor's ``fetch_select`` to ``delta`` and ``fir_coef`` to
``fir_product``, which the review found within 6 ps of zero in one netlist.

Port budgets
~~~~~~~~~~~~

Every port is registered inside the block. The constraints give each port an
input or output delay, which is the time spent outside the block (the
neighbor's register and logic and the wire between the blocks), counted from
the mean clock arrival at the block's registers. The block keeps the rest of
the period for the input buffer and the wire to the port register, or for the
clock-to-output delay, the wire and the output buffer:

==================  =========  ===============  ===============  ===============
ports               clock      outside (delay)  inside, 941 ps   inside, 869 ps
==================  =========  ===============  ===============  ===============
fft_*               core       330 ps           611 ps           539 ps
offset_*            core       376 ps           565 ps           493 ps
eq_*                core       376 ps           565 ps           493 ps
ahb_*               fabric     1.375 ns         1.125 ns         1.125 ns
scan_* (shift)      tester     3.0 ns           7.0 ns           7.0 ns
==================  =========  ===============  ===============  ===============

Releases up to 1.3 run core_clk at 941 ps, and release 2.0 at 869 ps. The
outside delays are the neighbors' and stay the same at both clocks, so the
time inside falls by the 72 ps of the period.

The central band puts the east and west port registers within 45 um of their
pins, which is about 40 ps of wire at M4 and M6.

Floorplan
---------

The outline is five times as tall as it is wide, long edges east and west,
sized at 54% starting utilization from the synthesized cells and the 13,549 um2
of the four macros. The banks (20.33 x 166.6 um, pins on one long side, read
data in the 67 um nearest one end) sit in pairs at the north and south ends,
against the west and east edges, with their pins facing the channel between
them. They are oriented so that their read-data pins face the central band
(south pair R180 and MX, north pair MY and R0). Address, enable and clock pins
are then at the far ends, where the address registers sit.

The central band holds the interpolator and the port registers, with its local
density kept at or below 60%. The correlator lanes and the echo detector sit in
the north channel next to the band, and the extractor in the south channel
beside the write-data pins; each has a transport stage to the band. The AHB-Lite
logic sits at the south end of the south channel.

The placement script puts the interpolator's tap and rotator pipeline
registers and the correlator accumulators into bit-ordered slices (bits north
to south, stages east to west, I and Q side by side) before the rest is placed.
A check on the routed database confirms that none of these registers lies
outside its slice.

East and west pins lie in the central band, grouped by interface and in bit
order, on M4 and M6. South pins lie between the south banks on M5 and M7.

Signals route on M1 to M7. Power uses the M1 and M2 rails and straps on M8 and
M9, with stacked vias between them and onto the banks' M4 pins. The block's
supply pins are its M9 straps.

Clocking
--------

The core clock enters on the south edge and its tree spans the whole height.
The SRAM clock pins are joined to the register tree after the tree is built.
Port registers stay within 5% of the period of the mean arrival. Flip-flop and
clock cells are LVT; SLVT is kept to 35% of cells and used where paths need it.

The extractor, the detector and the register file are placed in regions of
their own, and the legalizer keeps every cell that is not a member out of them.
The tree builder places the clock gates of these units and the buffers of
their branches inside the regions, next to their registers. Before the tree is
legalized, each tree cell that overlaps a unit region joins that region's
group, so that it stays where the tree was balanced. Pushed to the region's
edge instead, the extractor's branch arrived 18 ps after the register mean,
and the routed core_clk skew at SS was 35.7 ps instead of 25.3 ps
(``runs/skew-2.0.rst``).

Each SRAM is clocked through its bank's gate, which stands beside the SRAM's
clock pin and drives it through a buffer. The gate's own buffer is first hung
on the leaf net of the nearest bank register and then moved up the tree, one
level at a time, until the SRAM clock pin arrives within 40 ps of the register
mean at the slow corner in the clock-tree stage's estimate. On the routed
wires the pin must be within 55 ps after the mean at SS, because every ps that
it arrives later is hold that the 52 inputs of each bank must make up with
buffers.

Every input port that switches drives one buffer or inverter within 5 um of its
pin. The buffers take the nearest free sites themselves and are held there
while the cells around them are legalized, because the south end's registers
otherwise pushed the south buffers 11 to 14 um from their pins.

Test
----

Full scan in eight chains balanced within 5%, stitched by location after the
first global placement. Flip-flops are swapped to SDFH, whose chains invert.
The design has no asynchronous reset. A chain that passes from one clock domain
to the other does so through a lockup latch. Each ``scan_out`` is the AND of
its chain's last flip-flop and ``test_mode``, so it is low in functional mode.
The banks are disabled while ``test_mode`` is 1.

Spare cells and ECO
-------------------

The base layers carry spare cells, so that a fix found after tape-out can be
made in the metal layers alone. The spares are grouped in islands spread over
the logic area, and each island holds every kind of spare with its own tie
cells.

Spare cells
~~~~~~~~~~~

The kinds are those that the netlist already uses and that a fix in this
design would need: inverters and buffers for polarity and drive, two-input
NAND and NOR, the AND-OR and OR-AND inverting gates that most of the control
logic maps to, an exclusive OR for the sign and rounding logic, AOI22 as a
two-way select, and the scan flip-flop of the chains. Every spare is LVT, as
the flip-flops are, and no size barred from placement (``*xp*``, ``*x1p*``) is
used. Each island holds:

======  =======================  ==========  ==========  ==========
kind    cell                     per island  in block    area (um2)
======  =======================  ==========  ==========  ==========
inv     ``INVx2_ASAP7_75t_L``    2           118         6.88
buf     ``BUFx4_ASAP7_75t_L``    2           118         12.04
nand2   ``NAND2x1_ASAP7_75t_L``  3           177         15.48
nor2    ``NOR2x1_ASAP7_75t_L``   2           118         10.32
aoi21   ``AOI21x1_ASAP7_75t_L``  2           118         13.76
oai21   ``OAI21x1_ASAP7_75t_L``  2           118         13.76
xor2    ``XOR2x2_ASAP7_75t_L``   1           59          9.46
aoi22   ``AOI22x1_ASAP7_75t_L``  1           59          8.60
sdff    ``SDFHx1_ASAP7_75t_L``   2           118         43.01
tiehi   ``TIEHIx1_ASAP7_75t_L``  1           59          2.58
tielo   ``TIELOx1_ASAP7_75t_L``  1           59          2.58
======  =======================  ==========  ==========  ==========

An island is 19 cells in two rows, 4.428 x 0.540 um and 2.347 um2. The 59
islands take 138.5 um2, 1.93% of the 7,174.7 um2 of standard cells that
synthesis of release 1.1 gives. The floorplan stage counts them in the
starting utilization, which rises from 53.57% to 53.92% on the same outline,
inside the limit of 54 +- 0.5%.

Islands
~~~~~~~

The islands stand on a grid in each of four zones. The band and the channels
are the zones of "Floorplan", and the north channel is split at the top of the
correlator slices, 60 um above the band. Every logic cell must lie within the
zone's reach of an island, measured from the cell's center to the island's
center. For a grid of pitch px by py the farthest point is half the diagonal
of a grid cell away, which gives the largest distance in the table:

============  ===================  ===========  ============  ========  =======
zone          extent (um)          grid         pitch (um)    largest   reach
============  ===================  ===========  ============  ========  =======
south         42.1 x 168.8         2 x 6        21.0 x 28.1   17.6 um   20 um
band          87.1 x 106.4         5 x 6        17.4 x 17.7   12.4 um   15 um
slices_north  42.1 x 60.0          3 x 3        14.0 x 20.0   12.2 um   15 um
north         42.1 x 109.0         2 x 4        21.0 x 27.2   17.2 um   20 um
============  ===================  ===========  ============  ========  =======

The band and the correlator slices get the shorter reach because their slice
registers cannot move towards a spare, and their paths (the FIR taps that fan
out to every multiplier of a slice, the single-cycle 36-bit accumulate) have no
cycle to give to a longer wire. The margin of at least 2.4 um between the
largest distance and the reach lets an island stand off its grid point.

Each island takes the free sites nearest its grid point, at most 4 um from it.
Sites under a placed cell or a tap, inside a slice box (the room that each
slice register keeps for legalization) or inside a bank's keep-out are not
free. The islands are placed and fixed after the slices and before global
placement, so that the logic is placed around them. The 30 islands of the
band take 70.4 um2, 0.8% of its area, against its density limit of 60%.

Islands are numbered from 00, zone by zone in the order of the table, and row
by row from the south-west within a zone.

Ties and names
~~~~~~~~~~~~~~

Every input of a logic spare is tied to the island's TIEHI cell, and every
input of a spare flip-flop (``CLK``, ``D``, ``SI`` and ``SE``) to its TIELO
cell, so that no spare clock pin toggles. Outputs are left open. Spare
flip-flops are on no scan chain, and the eight chains keep their lengths.

==========  =======================================================
object      name
==========  =======================================================
spare cell  ``spare_<island>_<kind>_<n>`` (``spare_07_nand2_0``)
tie cell    ``spare_<island>_tiehi_0``, ``spare_<island>_tielo_0``
tie net     ``spare_<island>_high``, ``spare_<island>_low``
==========  =======================================================

The spares and their tie cells are fixed and marked dont_touch, and so are the
tie nets. The repairs after the tree, at global route and on the extracted
wires then neither resize, buffer nor remove them, and legalization does not
move them. The tree builder does not see the spare flip-flops, because their
clock pins are on a tie net.

Verification
~~~~~~~~~~~~

``make check-spares`` reads the routed database and fails when an island lacks
a kind, a count or a cell differs from the table above, a spare is missing,
renamed, resized, not fixed or off the place that the spare stage recorded
(``spares.csv``), an island stands farther from its grid point than "Islands"
allows, a spare input is not on its own island's tie cell, a tie cell feeds
another island, a spare output is connected, a spare flip-flop's clock pin
leaves its tie or a spare is on a scan chain, a logic cell lies beyond its
zone's reach, or the area that the floorplan stage counted in the start is not
the spares' area. It prints each island's place and contents and the largest
distance in each zone. ``make check-spares-cases`` damages copies of the routed
database and requires the check to fail on each. Both run with the other own
checks of ``make signoff``, and CI runs the two on the placed database after
scan stitching (``check-spares-placed``, ``check-spares-placed-cases``).

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only change starts from a released routed database and a connection
list, and writes a variant of the block beside the release. The spares are
connected where the list says, only the nets that gain or lose a pin are
routed again, and every cell keeps its master, place and orientation. Fill
cells are cells of the base layers too, so they stay where they are.

=========================  ==================================================
input                      file
=========================  ==================================================
routed database            ``place/12_final.odb`` of the base
parasitics before          ``place/11_eco.spef`` of the base
final DEF                  ``final/quemado_ce.def`` of the base
                           (``ECO_BASE_DEF``), for the record
connection list            one pin a line (``ECO_PATCH``)
=========================  ==================================================

Each line of the connection list names a pin, the net that it joins and the
net that it leaves. A net is given by its name, by a pin of the release
(``pin:INSTANCE/PIN``, the net on that pin before the change), as a new net
(``new:NAME``) or as a clock (``leaf:PORT``, or ``leaf:`` and a clock gate's
output pin). The net that the pin leaves is
given in the same way, or as ``tie`` for a spare input on its island's tie
net, or ``open`` for a spare output. A pin of a cell that is not a spare can
be moved from one net to another, which is how the loads of a changed signal
are taken over. Every reference is resolved on the release before the first
edit, so the order of the lines does not matter.

The stage stops without writing a database when a pin is not on the net that
its line says it leaves, when a touched net ends with other than one driver,
when detailed routing leaves a violation, or when any cell was added, removed
or moved. The first two catch a list that was written for another database.

Clock pins
^^^^^^^^^^

``leaf:PORT`` connects a spare flip-flop to the nearest leaf net of that
clock's own tree: a net reached from the port through buffers and an even
number of inverters, with register clock pins on it. Nets behind a clock gate
are left out, because a register there would take the gate's enable. A
register that the changed RTL puts behind a gate takes ``leaf:`` and the gate's
output pin instead, and then the leaves of that gate's tree. Nearest means the
nearest register on the leaf, so that a net which also feeds the next level of
buffers, and arrives early, is not taken for its buffer's sake. The spare then
has the arrival of its neighbours on that leaf, and its clock wire is a few
micrometres long.

Hold
^^^^

No cell can be added, so hold is met by the choice of source and by spare
inverters or buffers in the path. A source on the same leaf as the spare
flip-flop has no skew to cover. The stage reports the setup and hold paths
into and out of every flip-flop that the list touches, at the slow and the
fast corner (``reports/eco_metal_paths.rpt``), beside the slack of the whole
block before and after the change.

Routing
^^^^^^^

The global route is opened incrementally before the first edit, the wires of
every touched net are removed, and the global and detailed routes are closed
on those nets. The tie nets that lose a pin are among them. The router may
move the wires of neighbouring nets to make room, which a metal-only change
allows. The kit has no antenna rule. The database and the DEF are written
ahead of extraction.

Outputs
^^^^^^^

=========================  ==================================================
output                     file under the variant's folder
=========================  ==================================================
routed database            ``place/12_final.odb``
DEF and netlist            ``final/quemado_ce.def``, ``final/quemado_ce.v``
GDS                        ``final/quemado_ce.gds``
parasitics after           ``place/eco_metal.spef``
spares taken into use      ``place/spares_used.txt``
scan chains                ``place/scan_chains.csv``, walked again
nets routed again          ``place/eco_nets.txt``
record                     ``place/reports/eco_metal_record.txt``
paths of the flip-flops    ``place/reports/eco_metal_paths.rpt``
views                      ``views/`` as ``make views`` writes them
patched sources            ``sources/rtl/`` and their ``design.json``
their synthesis            ``synth/quemado_ce.v``
reports and log            ``place/reports/eco_metal_*``, ``place/logs/``
=========================  ==================================================

The base is the routed layout of the same build, and the variant's folder is
``build/eco_<name>`` for the change that ``ECO_NAME`` selects (``trial`` unless
make is given another), so the base is never written and the block's own
checks and views still read it. The stage's inputs are stamped by content like
every stage, the base's final DEF and the comparison script among them.
``make eco-metal`` writes the database, the DEF, the netlist and the record,
and ``make eco-metal-views`` the GDS and the views, in a make of its own that
takes the variant's folder as its layout and the database as built.

The record gives the spares taken into use, the cells added, removed, resized
and moved (the stage stops on any), the nets routed again and the wire length
that they added, whether detailed routing stopped with DRT-1231 (a pin
without access point, which the stage would then meet by removing the wires
of the nets named and routing again), the worst setup and hold slack of every
scene before and after the change on the flow's extraction, and the stage's
time. It ends with a comparison of every net's routed shapes in the variant's
final DEF with those in the base's (``scripts/def_net_diff.py``), which make
runs after the stage:

* the touched nets routed again, each with its wire length and via count
  before and after, and any touched net whose shapes did not change;
* every untouched net whose shapes changed, with its wire length on each
  layer and its count of each via before and after, and the wires, vias and
  patches that differ;
* untouched nets added, removed or connected otherwise, which a list that the
  stage accepted cannot give;
* the number of nets whose shapes changed, touched and untouched.

Wires are compared as the longest runs on each layer and track, so a net whose
route statements are cut or ordered otherwise over the same metal is
unchanged, while a jog that moves at equal length is a change. The router
moved an M3 jog of ``net2262`` by 0.144 um in release 1.3, which the length
comparison of the record of that release could not see. Because the router
may move untouched nets, the comparison lists them and does not stop the
stage.

``make eco-metal-shape-cases`` copies the variant's final DEF, moves one jog of
an untouched net whose route equals the base's by one track, at the same
length on every layer and with the same vias, and fails unless the comparison
lists that net among the untouched nets whose shapes changed. It runs with
``make own-check-cases``.

Sign-off of a change
^^^^^^^^^^^^^^^^^^^^

A change has a sign-off configuration of its own, with the block's limits
(``signoff/quemado_ce_eco.toml`` for the trial), which describes the variant.
Its ``[frozen]`` table names the base's final DEF and keeps the base layers,
the pins, the pin order and the outline. The equivalence check proves the
variant's netlist equal to the synthesis of the patched sources, and the RTL
check compares it with those sources (the ``design.json`` of the variant's
folder). A register that a spare now stands for is named by the spare's
instance where the configuration names registers, with the reason.

Scan of the spares
^^^^^^^^^^^^^^^^^^

Each spare flip-flop taken into use joins the nearest scan chain in the metal
layers, between two flip-flops of its own clock leaf: its scan input takes the
net that fed the second one, its scan enable the second one's enable net, and
its output feeds the second one's scan input. The stage walks the chains from
each scan input again and writes their order, which the shift simulation of
the final netlist and the layout check then hold.

Later metal-only changes
~~~~~~~~~~~~~~~~~~~~~~~~

A metal-only change on release 2.0 leaves ``rtl/`` and the flow as released,
so that make lays out the base from them, and keeps what is its own in
``eco/<name>/``:

=====================  =======================================================
file                   content
=====================  =======================================================
``rtl.patch``          the change of the RTL, against ``rtl/`` of the release
``connections.txt``    the connection list, in the names of the base's netlist
``registers.txt``      registers that the change adds, which synthesis of the
                       copy keeps beside ``constraints/registers.txt``; only
                       where the change adds one
=====================  =======================================================

Make applies the patch to a copy of the sources in the variant's folder and
synthesizes the copy. That synthesis is the reference of the equivalence
check, and the patched copy holds the RTL check's sources. Nothing is taken
from the repository's history, so a checkout without history builds the
change. The connection list names nets and cells of one base's synthesis and
holds for that base only. On another base the stage stops before its first
edit, at the first pin, cell or net that is not where the list says.

========================  ====================================================
make                      result
========================  ====================================================
``make eco-rtl``          the patched copy, its design file and its synthesis
``make eco-metal``        the variant's database, DEF, netlist, chains and
                          record
``make eco-metal-views``  the GDS and the hand-off views of the variant
``make eco-trial``        the three above
========================  ====================================================

Each change has its own sign-off configuration ("Sign-off of a change"), run
with ``-D build=`` naming the build that holds the base and the variant.

The trial (``eco/trial/``) is release 1.2's trial change made on release 2.0.
The write enable takes ``hreadyout_q`` as one more term, so that a write
presented in the first cycle of an error response is dropped, and the
acknowledge synchronizer of the configuration copy gains a third stage in the
fabric domain. Its run is recorded in ``runs/eco-trial-2.0.rst``.
