Echo canceller interface
========================

This document gives what you see at the ports and registers of
``echo_canceller``, fully enough to drive and check the block. The arithmetic
behind the cleaned subcarriers is in the specification
(``doc/specification.rst``). All transfers happen at a rising edge of the
named clock; "sampled" means the value at that edge.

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
that of the burst in progress. A burst ends with its 2,048th subcarrier or
when the next burst starts. A burst is cancelled when, at its first
subcarrier, the window with its tag is prepared and ready; its subcarriers
then leave as E[k] = Y[k] - C[k] S[k], and the coefficients are updated unless
frozen. Otherwise every subcarrier of the burst leaves unchanged, and the burst
is counted in ``BURSTS_PASSED``.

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
A burst, from its first subcarrier to at most 4,096  counted in ``BURST_LENGTH_ERRORS``. The window after it
its last                              cycles         may start late, and if its burst comes before it is
                                                     ready, that burst passes through.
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
counted at their start. ``LEAD_ERRORS`` counts every accepted descriptor with a
lead over 512 samples, stale ones included.

Registers
---------

The control port is an AXI4-Lite slave on ``ctl_clk`` with 16-bit byte
addresses. Only aligned 32-bit accesses exist; the two low address bits are
ignored. The port serves one access at a time: when a read and a write are
both presented to an idle port in the same cycle, the write is served first.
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
0x002C    ``BURST_LENGTH_ERRORS``  RO     0         bursts longer than 4,096 cycles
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
a burst or a window takes effect at the next one.

Counters. Each counter is 16 bits wide and stops at 0xFFFF. The counters are
cleared by a core reset. A read returns the count as it stood at some edge
between the acceptance of the read address and the read response; an event in
that interval may or may not be included. Counter reads answer SLVERR while
the core is in reset.

Coefficients. The coefficients live in the coefficient SRAMs, which a reset
does not clear; they are undefined until written after power-up. A
coefficient write is a read-modify-write of the 128-bit row that holds four
coefficients. Coefficient accesses wait, with ``axi_awready`` and
``axi_wready`` (writes) or ``axi_arready`` (reads) held low, from the first
prefetch of a window's coefficients to the last write-back of its burst, so
that neither the access nor the updates of the other three lanes are lost.
They are served between bursts, and within 24,640 cycles of the descriptor of
a window whose burst does not come, since the time-out drops it. A cancelled
burst that stops short of 2,048 subcarriers without a tag change holds them
until its next subcarrier, another tag or a core reset ends it. A
coefficient access in the same cycle as the start of a prefetch is served
first, and the prefetch then reads the new value. A coefficient access that a core reset
finds not yet made answers SLVERR and changes nothing, and one already made
answers OKAY, even if its response comes after the reset has started. The core
decides its SRAM cycles from the registered reset, so an access is made in its
cycle also when ``rst_n`` is first low in that cycle. Counted in core cycles
from the cycle in which an access is presented to an idle port, with the
coefficients free, a write is made in cycle 4 and a read takes its data in
cycle 3. A core reset whose first low cycle is cycle 4 or later for a write,
or cycle 3 or later for a read, therefore finds the access made. An access that
waits for a burst is made later by the same count from the cycle in which it
is taken. A new access gets SLVERR only while ``rst_n`` is sampled low, so an
access at the first control edge at which ``rst_n`` is sampled high again
answers OKAY. A waiting access sees every core reset, even one of a single core
cycle. A write that the core makes in the same control cycle as a core reset
answers OKAY.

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
``rst_n`` low, ``ctl_rst_n``     pending and prepared windows, engine, sample      unchanged; coefficient and counter accesses answer
high                             count, estimate queue and counters cleared;       SLVERR; other registers are served
                                 SRAM contents kept; subcarriers already
                                 accepted leave at latency 4; nothing accepted
``ctl_rst_n`` low, ``rst_n``     data path runs; a coefficient row access          registers to their reset values (frozen); all AXI
high                             already started completes                        ready and response outputs low; an access in progress
                                                                                  is abandoned
either reset ends                every port accepts in the first cycle after      as for the core
================================ ================================================ ==================================================

The master must not expect a response to an access abandoned by a control
reset. A coefficient write abandoned by a control reset while it waits for a
burst still reaches the SRAM once the burst ends, with no response. Both resets
must be applied together at power-up.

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
