Echo canceller interface
========================

This document gives what you see at the ports and registers of
``echo_canceller``, fully enough to drive and check the block. The arithmetic
behind the cleaned subcarriers is in the specification
(``doc/specification.rst``). All transfers happen at a rising edge of the
named clock; "sampled" means the value at that edge.

The document describes the RTL on main, whose layout is not yet released.
Releases 1.1 and 1.2 lose a write behind an abandoned access, end a run of one
tag after 2,048 subcarriers and judge at most two late bursts at once, against
Resets and Conditions on the neighbours below. Release 1.1 differs from
release 1.0 in one rule, the end of a burst by the limit, which bounds the
time of every coefficient access. Changes from release 1.0 at the end lists
what that rule changes at the ports.

Ports
-----

=================== ====== ======= ========= ==========================================================
Port                Dir    Width   Clock     Meaning
=================== ====== ======= ========= ==========================================================
``clk``             in     1                 core clock, 1.024 GHz
``rst_n``           in     1       clk       core reset, active low, synchronous
``rx_valid``        in     1       clk       a received subcarrier is present
``rx_data``         in     32      clk       subcarrier, I in 31:16, Q in 15:0 (Q1.15)
``rx_tag``          in     8       clk       window tag of the subcarrier
``window_valid``    in     1       clk       a window descriptor is present
``window_tag``      in     8       clk       tag of the window
``window_offset``   in     12      clk       first reference sample of the window, mod 4,096
``ref_valid``       in     1       clk       a reference sample is offered
``ref_data``        in     32      clk       reference sample, I in 31:16, Q in 15:0 (Q1.15)
``ref_ready``       out    1       clk       the block takes the offered sample
``clean_valid``     out    1       clk       a cleaned subcarrier is present
``clean_data``      out    32      clk       cleaned subcarrier, I in 31:16, Q in 15:0
``clean_tag``       out    8       clk       window tag, as received
``ctl_clk``         in     1                 control clock, 512 MHz, rising edges aligned with ``clk``
``ctl_rst_n``       in     1       ctl_clk   control reset, active low, synchronous
``axi_awvalid``     in     1       ctl_clk   AXI4-Lite write address channel
``axi_awready``     out    1       ctl_clk
``axi_awaddr``      in     16      ctl_clk   byte address
``axi_wvalid``      in     1       ctl_clk   write data channel
``axi_wready``      out    1       ctl_clk
``axi_wdata``       in     32      ctl_clk
``axi_wstrb``       in     4       ctl_clk   ignored: every write is a whole word
``axi_bvalid``      out    1       ctl_clk   write response channel
``axi_bready``      in     1       ctl_clk
``axi_bresp``       out    2       ctl_clk   OKAY (0) or SLVERR (2)
``axi_arvalid``     in     1       ctl_clk   read address channel
``axi_arready``     out    1       ctl_clk
``axi_araddr``      in     16      ctl_clk   byte address
``axi_rvalid``      out    1       ctl_clk   read data channel
``axi_rready``      in     1       ctl_clk
``axi_rdata``       out    32      ctl_clk
``axi_rresp``       out    2       ctl_clk   OKAY (0) or SLVERR (2)
``scan_en``         in     1                 scan shift enable; 0 in functional use
``scan_in``         in     16                scan chain inputs
``scan_out``        out    16                scan chain outputs; low until scan insertion
=================== ====== ======= ========= ==========================================================

Received and cleaned subcarriers
--------------------------------

A subcarrier is accepted when ``rx_valid`` and ``rst_n`` are both sampled high.
There is no ready: the block takes at most one subcarrier a cycle, with any
gaps. Each accepted subcarrier leaves on ``clean_*`` exactly 4 cycles later:
if it is sampled at edge n, ``clean_valid`` is sampled high at edge n+4 with
its data and tag. ``clean_valid`` is low in every other cycle, and
``clean_data`` and ``clean_tag`` are then undefined.

The subcarriers of a window arrive as a burst in natural order, k = 0 to
2,047. A subcarrier starts a new burst when it is the first after a core
reset, the first after the previous burst ended, or carries a tag other than
that of the burst in progress. A burst ends with its 2,048th subcarrier,
when the next burst starts, or at the limit. A burst is cancelled when, at its first
subcarrier, the window with its tag is prepared and ready; its subcarriers
then leave as E[k] = Y[k] - C[k] S[k], and the coefficients are updated unless
frozen. Otherwise every subcarrier of the burst leaves unchanged, and the burst
is counted in ``BURSTS_PASSED``.

The limit. A burst that has not ended 4,096 cycles after its first
subcarrier ends in the next cycle. If its first subcarrier is sampled at edge
n, a subcarrier sampled at edge n+4,096 still belongs to it, and the burst
ends at edge n+4,097 if it has not ended before. A burst that keeps the
length condition below (at most 4,096 cycles from its first subcarrier to
its last) never reaches the limit. The limit serves a burst that stops short
of 2,048 subcarriers without a tag change, for example because the upstream
FFT was disabled, reconfigured or reset in mid-window. Every burst has its
own limit, cancelled or passed through. The end by the limit acts as an end
by a tag change:

* every window whose tag is at or before the burst's tag is released, the
  burst's own window without being counted in ``WINDOWS_DROPPED``;
* a cancelled burst writes back the coefficient row that it has started, with
  only the lanes of the subcarriers received changed, so the coefficients keep
  every update of the subcarriers that arrived;
* a descriptor accepted two or more cycles before the edge that ends the
  burst is released with it if its tag is at or before the burst's, and one
  accepted later enters the queue, as at every end of a burst;
* the cleaned subcarriers already delivered keep their cancelled values, and
  nothing more of that window is cancelled;
* the burst is counted in ``BURST_LENGTH_ERRORS``.

A subcarrier of the same tag sampled at edge n+4,097 or later is late. It
starts a new burst, which passes through unchanged, because its window has
been released, and is counted in ``BURSTS_PASSED``. This holds also for a
late subcarrier at edge n+4,097 itself, since a burst that starts in the
cycle of the release of its own window is never cancelled. A core reset in the cycle of the limit
clears the burst as any core reset does, and a subcarrier of another tag in
that cycle ends the burst by its tag.

Window descriptors
------------------

A descriptor is accepted when ``window_valid`` and ``rst_n`` are both sampled
high. It must arrive when the window closes, one window period before the
window's burst. The offset is the window's first reference sample s, counted
from the first reference sample accepted after the core reset, modulo 4,096.
The block holds two pending descriptors besides the window that owns the
working buffers; a descriptor that finds both places taken is dropped and
counted in ``DESCRIPTORS_DROPPED``.

Downstream reference
--------------------

A sample is transferred when ``ref_valid`` and ``ref_ready`` are both sampled
high. ``ref_ready`` comes from a register. It is low in every cycle that
follows an edge at which ``rst_n`` was sampled low. It also falls when the staging
buffer is full, and when a ring write would overwrite a sample that a pending
window still needs. A sample transferred at the same edge at which ``rst_n``
is first sampled low is discarded. The first sample transferred after the
reset ends is x[0].

Conditions on the neighbours
----------------------------

The block meets its timing only when its neighbours keep three conditions. It
counts each breach and never produces a wrong spectrum because of one.

===================================== ============== ========================================================
Condition                             Bound          When broken
===================================== ============== ========================================================
A burst, from its first subcarrier to at most 4,096  the burst ends at the limit and is counted in
its last                              cycles         ``BURST_LENGTH_ERRORS``. The window after it may start
                                                     late, and if its burst comes before it is ready, that
                                                     burst passes through.
The start of burst w-1 against the    within 1,600   counted in ``BURST_TIMING_ERRORS``. The effects are
arrival of descriptor w               cycles either  those of a late or early burst: a burst that finds its
                                      way            window not ready passes through.
Reference lead: samples accepted      at most 512    counted in ``LEAD_ERRORS``. The window is computed if
beyond x[s+N-1] when descriptor w                    its samples are still in the history, and ``ref_ready``
arrives                                              stalls the reference to protect them; a window whose
                                                     oldest sample is already overwritten is dropped and
                                                     counted in ``WINDOWS_STALE``.
===================================== ============== ========================================================

A burst-timing breach is counted once for a burst that starts more than
1,600 cycles after the last descriptor when no descriptor follows within
1,600 cycles of the burst's start. Every descriptor accepted since the core
reset counts here, stale or dropped ones included, and a burst with no
descriptor since the reset counts as late. Cancelled and passed bursts are
counted at their start. The tracker judges the timing condition on each
unbroken run of subcarriers of one tag, so a late subcarrier, which
continues its run, is not judged as the start of a burst.
``BURST_LENGTH_ERRORS`` counts a burst in the cycle in which the limit ends
it. The tracker also follows each unbroken run of
subcarriers of one tag, and counts a subcarrier that comes more than 4,096
cycles after the first of its run, once a run and only in a run that the
limit has not marked. In traffic that gives each window its own tag, this
adds no count to those of the limit. ``LEAD_ERRORS`` counts every accepted descriptor with a
lead over 512 samples, stale ones included.

Registers
---------

The control port is an AXI4-Lite slave on ``ctl_clk`` with 16-bit byte
addresses. Only aligned 32-bit accesses exist; the two low address bits are
ignored. The port serves one access at a time, from its presentation until
its response is taken: when a read and a write are both presented to an idle port in the same cycle, the write is served first.
An address outside the map answers SLVERR with read data 0, and a write to a
read-only register answers OKAY and changes nothing. A write counts as
presented only when ``axi_awvalid`` and ``axi_wvalid`` are both high, so a read
presented beside half a write goes first.

========= ======================== ====== ========= ==============================================================
Address   Name                     Access Reset     Fields
========= ======================== ====== ========= ==============================================================
0x0000    ``CONTROL``              RW     0x0301    bit 0 ``freeze``, bits 11:8 ``step``; other bits read 0
0x0004    ``EDGE``                 RW     64        bits 7:0 edge length G: 0, 16, 32, 64 or 128
0x0010    ``BURSTS_CANCELLED``     RO     0         bursts cancelled
0x0014    ``BURSTS_PASSED``        RO     0         bursts passed through unchanged
0x0018    ``WINDOWS_DROPPED``      RO     0         windows released at a burst end without their burst
0x001C    ``WINDOWS_STALE``        RO     0         descriptors needing a sample from before the reset or
                                                    already overwritten
0x0020    ``WINDOWS_TIMED_OUT``    RO     0         prepared windows dropped by the time-out
0x0024    ``DESCRIPTORS_DROPPED``  RO     0         descriptors dropped with the pending queue full
0x0028    ``LEAD_ERRORS``          RO     0         descriptors with a reference lead over 512 samples
0x002C    ``BURST_LENGTH_ERRORS``  RO     0         bursts ended by the limit, 4,097 cycles after their first
                                                    subcarrier
0x0030    ``BURST_TIMING_ERRORS``  RO     0         bursts outside 1,600 cycles of a descriptor
0x0034    ``TRANSFORM_CYCLES``     RO     0         the most cycles from a descriptor's acceptance to the end of
                                                    its window's third transform, since the core reset
0x8000 +  ``COEFFICIENT[k]``       RW     (SRAM)    k = 0 .. 2,047; bits 31:16 I, bits 15:0 Q (Q2.14)
4k
========= ======================== ====== ========= ==============================================================

Control registers. ``CONTROL`` and ``EDGE`` are reset by ``ctl_rst_n`` only.
A write to ``EDGE`` whose 32-bit value is other than 0, 16, 32, 64 or 128
answers SLVERR and leaves the register unchanged. The core uses ``step`` and
``freeze`` as captured at the first subcarrier of each burst, and ``EDGE`` as
captured when a window's first transform starts, so a write in the middle of
a burst or a window takes effect at the next one. A ``CONTROL`` write whose
handshake (``axi_awready`` and ``axi_wready`` sampled high) is at or before
the edge of a burst's first subcarrier applies to that burst, and a later one
applies from the next burst.

Counters. The counters are the registers 0x0010 to 0x0034, ``TRANSFORM_CYCLES``
included. Each is 16 bits wide and stops at 0xFFFF. The counters are
cleared by a core reset. A read returns the count as it stood at some edge
between the acceptance of the read address and the read response; an event in
that interval may or may not be included. Counter reads answer SLVERR while
the core is in reset.

Coefficients. The coefficients live in the coefficient SRAMs, which a reset
does not clear; they are undefined until written after power-up. A coefficient
write is a read-modify-write of the 128-bit row that holds four coefficients.
Coefficient accesses wait, with ``axi_awready`` and ``axi_wready`` (writes) or
``axi_arready`` (reads) held low, from the first prefetch of a window's
coefficients to the last write-back of its burst, so that neither the access
nor the updates of the other three lanes are lost. They are served between
bursts, and within 24,640 cycles of the descriptor of a window whose burst
does not come, since the time-out drops it. A burst that stops short of 2,048
subcarriers without a tag change holds them until the limit ends it, 4,097
cycles after its first subcarrier, if no subcarrier of another tag and no core
reset comes first. Access time below gives the longest wait. A coefficient
access in the same cycle as the start of a prefetch is served first, and the
prefetch then reads the new value. A coefficient access that a core reset
finds not yet made answers SLVERR and changes nothing (a read returns 0),
and one already made answers OKAY, even if its response comes after the reset
has started. The core
decides its SRAM cycles from the registered reset, so an access is made in its
cycle also when ``rst_n`` is first low in that cycle. Count core cycles from
the cycle in which an access is presented to an idle port, where cycle 1
begins at the first control edge at which the port samples the access. With
the coefficients free, a one-cycle core reset first low at an edge from that
control edge to 3 cycles after it refuses a write, and one 4 cycles after it
or later finds the write made. For a read the bounds are 2 and 3 cycles after
that edge. An access that waits for a burst is made later by the same count
from the cycle in which it is taken. A new access gets SLVERR only while
``rst_n`` is sampled low, so an access at the first control edge at which
``rst_n`` is sampled high again answers OKAY. A waiting access sees every core
reset, even one of a single core cycle. A write that the core makes in the
same control cycle as a core reset answers OKAY.

Access time. A coefficient access presented to an idle control port is
answered within 19,201 core cycles at an engine width of 4 and within 23,553
at a width of 8, in every state of the data path. The time runs from the
core edge at which ``axi_awvalid`` and ``axi_wvalid`` (write) or
``axi_arvalid`` (read) are first sampled high to the core edge at which
``axi_bvalid`` or ``axi_rvalid`` is first sampled high. With the
coefficients free, a write is answered after 10 core cycles and a read
after 8. Register and counter accesses never wait for the data path.

An access waits longer only while the coefficients are held, and at most one
hold lies in its way, because a waiting access is served before the next
prefetch can start and the next window needs a full set of passes first. The
longest hold follows from the window schedule:

=============================================================== ========== ==========
Step, in core cycles after the window's descriptor              W = 8      W = 4
=============================================================== ========== ==========
First prefetch at the earliest (one set of 18 passes)           5,224      9,576
Latest first subcarrier of the window's burst (a later burst    24,640     24,640
finds the window timed out)
Latest end of that burst, at the limit                          28,737     28,737
Longest hold (latest end less first prefetch)                   23,513     19,161
=============================================================== ========== ==========

To the hold come 40 cycles: 2 for the request's way from the control port
to the core, during which a prefetch can start; 19 from the end of the hold
to the response, in which the last row's write-back drains and the access is
made and answered (the longest that the testbench has seen, in the ``stall``
run); 12 for an access abandoned by a control reset, which the core still
serves first; and 7 of margin. The testbench fails any run in which an
access waits longer than the bound for its width. The bound allows for one
abandoned access ahead, the most that a waiting access can have, since the
port refuses at once an access that would wait behind two (Resets).

Handshakes. Every ready and response output comes from a register, so an
access takes at least two control cycles. The ready and response outputs fall
at the first edge at which ``ctl_rst_n`` is sampled low, and an access
presented in the first cycle after a control reset is accepted at the second
control edge. A write needs both ``axi_awvalid``
and ``axi_wvalid``; the port raises ``axi_awready`` and ``axi_wready``
together for one cycle. A response waits on its channel until the master takes
it.

Resets
------

================================ ================================================ ==================================================
Event                            Core domain                                      Control domain
================================ ================================================ ==================================================
``rst_n`` low, ``ctl_rst_n``     pending and prepared windows, engine, sample      unchanged; coefficient accesses and counter reads
high                             count, estimate queue and counters cleared;       answer SLVERR; other registers are served
                                 SRAM contents kept; subcarriers already
                                 accepted leave at latency 4; nothing accepted
``ctl_rst_n`` low, ``rst_n``     data path runs; a coefficient row access          registers to their reset values (frozen); all AXI
high                             already started completes                        ready and response outputs low; an access in progress
                                                                                  is abandoned
either reset ends                every port accepts in the first cycle after      as for the core
================================ ================================================ ==================================================

The master must not expect a response to an access abandoned by a control
reset. A coefficient write abandoned by a control reset while it waits for a
burst still reaches the SRAM once the burst ends, with no response. An access
presented while an abandoned one still waits is itself a waiting access: it
is made after the abandoned one, it sees every core reset, and a later control
reset abandons it in the same way. The port holds two abandoned accesses, the
one raised to the core and one more. A coefficient access presented while it
holds two is not let wait: it answers SLVERR at once, as a register access is
answered, and changes nothing (a read returns 0), as one that a core reset
refuses. The port holds the first until one control cycle after it samples
the core's answer to it, so an access presented in that cycle can still be
refused. A core
reset finds the abandoned accesses not made and drops them. Both resets must be applied
together at power-up.

A cancelled burst cut by a core reset leaves each coefficient row either
updated or unchanged. A core reset shortly after a cancelled burst ends also
cuts it, up to 6 cycles after its 2,048th subcarrier and up to 8 cycles after
an end by the limit or by a tag change. After such an end, a full row whose
fourth subcarrier came at edge L is left unchanged by a reset first low at an
edge up to L + 6 and updated by a later one, and the partial row that an end
by the limit or by a tag change writes back is left unchanged.

Ordering
--------

Where two requests meet on one address or resource, the outcome is:

* AXI coefficient access against a burst: the access waits, as above. It is
  never merged with an update.
* Counter read against an increment in the same cycle: either value may be
  returned.
* Descriptor against the engine: descriptors are taken in arrival order. A
  descriptor accepted in the cycle in which the engine picks its next window
  is not seen by that choice.
* Reference write against a first-pass read: the engine reads first, and the
  ring write waits for a free macro. A window starts only when all its samples
  are written, so it never reads a sample still waiting.
* Control register write against a window or burst: takes effect at the next
  capture point, as above.
* An access in the first cycle after a reset ends is accepted.

Changes from release 1.0
------------------------

Release 1.1 adds the limit and nothing else. What you see differently at
the ports:

* A burst that has not ended 4,096 cycles after its first subcarrier ends at
  the limit. In release 1.0 it went on until its 2,048th subcarrier, another
  tag or a core reset, and a cancelled one held every coefficient access
  until then, with no bound.
* Every coefficient access is answered within the access time above.
* Subcarriers that come after the limit pass through unchanged and start a
  burst of their own, counted in ``BURSTS_PASSED``. In release 1.0 they were
  cancelled as part of the burst, and the coefficients were updated from them.
* ``BURST_LENGTH_ERRORS`` counts each burst that the limit ends, in the cycle
  of the limit, also when no later subcarrier comes. Release 1.0 counted a
  burst only when a subcarrier came more than 4,096 cycles after its first.

Traffic that keeps the length condition sees no change.
