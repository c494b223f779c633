store-edge-2.1: the store edge of a pass result at two and three lanes
======================================================================

This record backs two statements of the specification: the edge at which a
pass without stalls ends and stores its result ("Delay-profile correlator"),
and which carrier 0 applies a stored result ("Echo detector"). The RTL did not
change for them.

What was run
------------

``test=overwrite`` of the testbench, in the simulator, on the sources of
commit 535d671 (the RTL of release 2.1), once with the top's ``LANES`` at 3,
the design's value, and once with a scratch copy of the top at ``LANES = 2``.
A scratch probe bound into the bench printed, for channel 2, the edge at which
each carrier 0 and carrier 5616 was accepted (``fft_valid`` and ``fft_ready``
both 1 before the edge), the edge at which the detector took each pass start,
and the edge of each pass end with its store (``result_store``, after which
``result_valid_q`` is 1). A behavioural clock gate stood in for the kit's
clock-gate cell. The probe, the scratch top and the clock gate were not
committed, and the bench was not changed. Both runs ended BENCH PASS.

In this test every pass of channel 2 after the first result starts at a
carrier 5616 accepted at edge t with the correlator idle, and the channel's
next symbol is held back until the probe's carrier 0, so the pass sees no
stall. N = ceil(256/L) x 1,873 is 161,078 at L = 3 and 239,744 at L = 2.

What was seen
-------------

Pass start and end, for the four passes without stalls in each run:

=====  ==========  ==========
L      pass start  store
=====  ==========  ==========
3      t + 5       t + N + 23
2      t + 5       t + N + 22
=====  ==========  ==========

The pass that set the first result ran while the channel's next symbol
streamed, whose pilot writes took the bank from it; it ended at t + N + 25 at
L = 3 and t + N + 24 at L = 2, and is not a case without stalls.

The probes, where each store replaced a waiting result (S is the store
edge, a the edge at which the probe's carrier 0 was accepted):

=====  =======  ======================
L      a - S    applied
=====  =======  ======================
3      -3       the waiting result
3      -2       neither
3      -1       neither
3      0        the new result
2      -3       the waiting result
2      -2       neither
2      -1       neither
2      0        the new result
=====  =======  ======================

The detector's wait (``result_seen_q``, ``result_ready_q``) runs two edges
from the store. The probes fit a carrier 0 that reaches the detector three
edges after it is accepted, so at the ports the wait lies before the store;
the carrier's path to the detector was not traced.

What was not run
----------------

* No probe placed a carrier 0 before a store that did not replace a waiting
  result, nor after the store edge in this run; the specification's "at the
  edge at which a result is stored, or later" rests on the probe at a - S = 0
  above and on a reading of the wait's two registers in
  ``rtl/echo_detector.sv``.
* Lane counts other than 2 and 3 were not simulated, and the specification
  gives the end edge for those two only.
* The bench's own text in ``test=overwrite`` is unchanged: its message
  "results stored at lead" and its comments name as the store edge the first
  acceptance edge of the wait, which is two edges before the detector's store
  (lead 161,099 at L = 3, against the store at lead 161,101).
