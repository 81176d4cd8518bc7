Echo canceller specification
============================

The echo canceller removes the echo of the node's own downstream signal from
one 96 MHz full-duplex upstream channel of a DOCSIS 4.0 fiber-node PHY. It
receives each upstream window as 2,048 subcarriers from the upstream FFT,
subtracts an estimate of the echo built from the downstream time samples, and
passes the cleaned subcarriers to the demapper. The estimate is a
per-subcarrier complex coefficient times the spectrum of the downstream
reference as the window sees it, plus a correction for the window's leading
edge, where the echo is not cyclic. The coefficients adapt by complex LMS.

The block is the level ``echo_canceller``, hardened flat in ASAP7 with ten
256 x 128 SRAMs. Its core clock runs at 1.024 GHz, ten times the channel's
sample rate of 102.4 Msps, and its control port at 512 MHz. The node chip
carries six instances, one for each 96 MHz channel of the 108 to 684 MHz
full-duplex band.

This document is the reference for the RTL, the bit-exact model
(``model/``) and the testbench. What is seen at the ports and registers is
specified in the interface document. Where the two
differ, the interface document wins for port behaviour and this one for
arithmetic.

Function
--------

Notation
~~~~~~~~

Let N = 2,048 and x[i] the downstream reference samples, counted from 0 at the
first reference transfer after a core reset. A window starts at reference
sample s, given by its descriptor. G is the edge length, one of 0 (no
correction), 16, 32, 64 or 128. A complex value has a 16-bit two's-complement
real part I and imaginary part Q. Samples, spectra and twiddles are Q1.15
fractions; coefficients are Q2.14.

For each window the transform engine computes three spectra, each the scaled
DFT F{v}[k] = DFT(v)[k] / N:

============ ==========================================================
Spectrum     Input sequence v[n], n = 0 .. N-1
============ ==========================================================
A, reference x[s+n]
B, edge      g[m] d[m] for n = N-G+m, m = 0 .. G-1, and 0 elsewhere
R, residual  (1 - g[m]) d[m] for n = N-G+m, and 0 elsewhere
============ ==========================================================

Here d[m] = x[s-G+m] - x[s+N-G+m] replaces the end of the cyclic window by the
samples just before the window, which is what a linear echo sees at the window
start, and g[m] = (2m+1) / (2G) is a linear taper. B + R carries the
difference d to within one LSB, except where an edge input saturates (about
0.05% of edge samples at -12 dBFS).

The canceller and updater then work on each received subcarrier Y[k]:

* S[k] = A[k] + B[k], the reference with the windowed edge correction.
* E[k] = Y[k] - C[k] S[k], the cleaned subcarrier, which leaves the block.
* C[k] = C[k] + mu E[k] conj(S[k] + R[k]), unless the coefficients are frozen.
  The error is the residual E, and the regressor is the full correction S + R.

The step is mu = 2^(K - step) with K = 11 and a 4-bit register ``step``
(0 to 15). The spectra carry the 1/N scale, so E|A|^2 for a reference at
-12 dBFS on each of I and Q is 2 x 0.25^2 / 2,048 = 6.1e-5, about 2^-14. The
normalized step mu E|A|^2 is then 2^(-3-step), from 2^-3 at step 0 to 2^-18 at
step 15. The default step is 3, a normalized step of 2^-6. A plain right shift
(mu = 2^-step) would round almost every update to zero, and the coefficients
would never move.

Rounding and saturation
~~~~~~~~~~~~~~~~~~~~~~~

Every rounding in the block is to nearest with ties to even (RNE), applied to
an exact two's-complement integer, and every saturation clips to the range of
the stated width. For an integer z and a shift q > 0, rne(z, q) is
floor(z / 2^q) plus one when the remainder exceeds 2^(q-1), or equals it and
the floor is odd. sat16 clips to -32,768 .. 32,767.

Transform
~~~~~~~~~

Each transform runs six passes in place on one 2,048-sample buffer:
five radix-4 decimation-in-frequency passes and one radix-2 pass.

===== ======== ================ ===========================================
Pass  Radix    Span L (samples) Butterfly inputs (positions)
===== ======== ================ ===========================================
1     4        2,048            n, n+512, n+1024, n+1536
2     4        512              n, n+128, n+256, n+384
3     4        128              n, n+32, n+64, n+96
4     4        32               n, n+8, n+16, n+24
5     4        8                n, n+2, n+4, n+6
6     2        2                n, n+1
===== ======== ================ ===========================================

A radix-4 butterfly of pass p takes inputs a0..a3 from positions n + i L/4
(i = 0..3), where n runs over the positions whose offset j = n mod L lies
below L/4. It computes, exactly:

* t0 = a0 + a2, t1 = a0 - a2, t2 = a1 + a3, t3 = a1 - a3 (17 bits)
* y0 = t0 + t2, y2 = t0 - t2, y1 = t1 - j t3, y3 = t1 + j t3 (18 bits),
  where -j (u + jv) = v - ju
* for k = 1, 2, 3, the product z_k = y_k w(e_k) with the twiddle of exponent
  e_k = k j (N / L) mod N. Each part is two 18 x 16 products and their sum or
  difference (35 bits), at a scale of 2^-15.

Output k goes back to position n + k L/4, as
sat16(rne(y0, 2)) for k = 0 and sat16(rne(z_k, 17)) for k = 1..3. The shift of
17 is the twiddle's 15 fraction bits and the pass's scale of 1/4, so each pass
rounds once.

The radix-2 butterfly of pass 6 takes a0 and a1 from positions n and n+1
(n even), and writes sat16(rne(a0 + a1, 1)) to n and sat16(rne(a0 - a1, 1)) to
n+1. It has no twiddle.

After pass 6, frequency k sits at position p(k), the digit reversal of k:
bits 10:9 of p are bits 1:0 of k, bits 8:7 are k[3:2], bits 6:5 are k[5:4],
bits 4:3 are k[7:6], bits 2:1 are k[9:8], and bit 0 is k[10].

Twiddles
~~~~~~~~

The twiddle of exponent e (0 <= e < 2,048) is w(e) = cos(theta) - j sin(theta)
with theta = 2 pi e / N, quantized from a table of 257 magnitudes for the first
octant:

* C[i] = min(round(32768 cos(2 pi i / N)), 32767) and
  S[i] = min(round(32768 sin(2 pi i / N)), 32767) for i = 0..256,
  rounded half up (no value falls on a tie).
* With octant o = e[10:8], index i = e[7:0] and i' = 256 - i:

  ====== ============ ============
  o      cos(theta)   sin(theta)
  ====== ============ ============
  0      C[i]         S[i]
  1      S[i']        C[i']
  2      -S[i]        C[i]
  3      -C[i']       S[i']
  4      -C[i]        -S[i]
  5      -S[i']       -C[i']
  6      S[i]         -C[i]
  7      C[i']        -S[i']
  ====== ============ ============

The twiddle's real part is the cosine and its imaginary part the negated sine.
The value 1 is held as 32,767, so w(0) is 1 - 2^-15. This costs about -90 dB
and keeps the multipliers free of a bypass. The table is generated by
``model/gen_twiddle_table.py`` into ``rtl/twiddle_rom.svh``.

Edge inputs
~~~~~~~~~~~

In the first pass of B and R, the nonzero inputs are formed per part (I and Q
separately) from the 17-bit exact difference d[m]:

* B: v = sat16(rne(d[m] (2m+1), log2(2G)))
* R: v = sat16(rne(d[m] (2G-2m-1), log2(2G)))

With G = 0 both transforms have only zero inputs and give zero spectra. The
engine still runs their passes, so that the timing of a window never depends
on G.

Sum
~~~

The last pass of B adds the finished A: each output of B's radix-2 butterfly
(already rounded and saturated) is added to A at the same position, and
S = sat16(A + B) is written over A.

Canceller
~~~~~~~~~

The estimate is formed ahead of the subcarrier, per part, from the Q2.14
coefficient and the Q1.15 spectrum:

* real: est_I = rne(C_I S_I - C_Q S_Q, 14), imag: est_Q = rne(C_I S_Q + C_Q S_I, 14)

Each is an exact 19-bit value at a scale of 2^-15. The cleaned subcarrier is
E = sat16(Y - est) per part. A subcarrier of a burst that is not cancelled
leaves unchanged.

Updater
~~~~~~~

With U = S + R (17 bits per part, not saturated) and the cleaned E:

* P_I = E_I U_I + E_Q U_Q and P_Q = E_Q U_I - E_I U_Q (exact, 35 bits, scale 2^-30)
* C_new = sat16(C + rne(P, 5 + step)) per part

The shift 5 + step is mu = 2^(11 - step) applied to the full-width product,
rounded once into Q2.14. When ``freeze`` is set, no coefficient is written.
Step and freeze are captured when the first subcarrier of a cancelled burst is
classified, and held for the whole burst. The updater uses the coefficient row
that the canceller's prefetch read.

Echo channels and defaults
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is designed for two echo channels. The float model in
``model/channels.py`` applies them to a downstream reference of 4,096-QAM on
all 2,048 subcarriers at -12 dBFS, with a downstream cyclic prefix of 256
samples, and takes an upstream window every 2,144 samples, so that the window
start slides across the downstream symbol:

* short: a single path of gain 0.5 with a delay of 40 samples, the coupler and
  amplifier leakage at the node;
* dispersive: the short path plus complex Gaussian taps at delays 41 to 340,
  whose power falls by 30 dB over the tail and whose total energy is 20 dB
  below the short path, from reflections on the coax plant.

The default edge length is the one with the best cancellation on the
dispersive channel that costs the short channel no more than 1 dB against its
best result. The table gives the residual echo power relative to the echo,
with coefficients converged over 1,024 windows and measured over 512, from
``model/test_channels.py``. The tail adds little, so the two channels differ
by at most 0.2 dB; about -22.6 dB is the limit that the linear taper sets on
the 40-sample path.

.. table:: Cancellation by edge length (float model, converged coefficients)

   ============ ============ ================ =====================
   Edge length  Short (dB)   Dispersive (dB)  Remark
   ============ ============ ================ =====================
   0            -14.65       -14.60           correction off
   16           -15.99       -15.93
   32           -17.95       -17.86
   64           -22.63       -22.42           default
   128          -18.70       -18.68
   ============ ============ ================ =====================

With the bit-exact updater at the default step, K = 11 and all 2,048
subcarriers, the residual averaged over 16 windows reaches -20 dB after 184
windows on the short channel and 185 on the dispersive one, and ends within
0.2 dB of the float result (``model/test_convergence.py``). With a plain
mu = 2^-3, 4 of 1,638,400 updates are non-zero and the residual does not
move.

Memories
--------

Every memory is a ``fakeram_256x128``: single port, 256 rows of 128 bits, one
read or one write a cycle, read data in the cycle after the read, no write
mask. A row holds four 32-bit words in lanes 0 to 3 (lane l at bits
32l+31 .. 32l). A word holds I in bits 31:16 and Q in bits 15:0.

============ ========= =================================== =========================================
Instances    Content   Row mapping                          Macro and address
============ ========= =================================== =========================================
history 0-3  reference ring row q = (i mod 4096) >> 2,      macro q mod 4, address q >> 2
                       lane i mod 4, for sample i
working 0-3  X and Y   row r = p >> 2, lane p mod 4,        macro (ds(r) + b) mod 4, address 128 b + (r >> 2)
                       for position p of buffer b
coefficient  C         row j = k >> 2, lane k mod 4,        macro j mod 2, address j >> 1
0-1                    for subcarrier k
============ ========= =================================== =========================================

ds(r) is the sum of the base-4 digits of the 9-bit row number,
r[1:0] + r[3:2] + r[5:4] + r[7:6] + r[8]. Buffer X is b = 0 and Y is b = 1. The
four rows of every butterfly group of every pass lie in four different macros,
and the same row of X and Y lies in neighbouring macros.

Every write is a whole row. A macro is never read and written in the same
cycle, and read data is used only in the cycle after its read. The project's
simulation model of the macro writes by replacement; the kit's model, which
ORs each write into the old row, is never used.

Each macro is clocked only in a cycle with an access. The wrapper
``sram_256x128`` holds a clock gate whose enable is the macro's chip enable
``ce`` and whose test enable is ``scan_en``, and the gate's output is the
macro's ``clk``. The chip enable still reaches ``ce_in`` as well, so the
macro sees the same pins as with a free clock in every cycle that has an
edge. In ``shift`` the gate is open, so every macro is clocked in every
cycle (Power, Scan).

Engine schedule
~~~~~~~~~~~~~~~

Pass groups. A pass works on groups of four rows. In passes 1 to 4 a group is
the rows r + i T (i = 0..3), with T = L / 16 and r mod 4T < T, so that each
butterfly takes lane l of all four rows. In passes 5 and 6 a group is four
consecutive rows 4c .. 4c+3. Groups are taken in increasing order of their
first row.

Width. ``ENGINE_WIDTH`` W is 4 or 8 samples a cycle. At W = 4 the engine
reads one row and writes one row each cycle, and a group takes four cycles.
At W = 8 it reads and writes two rows a cycle, taking the groups in pairs
(groups 2h and 2h+1) over four cycles.

Order within a group. In cycle c (0..3) of a group, counted from the start of
the pass, the engine reads the row of the group that lies in macro c. In pass 1,
which reads the history, cycle c reads the samples of the row that is written
to working macro c. At W = 8
it reads, in the same cycle, the row of the first group in macro c and the row
of the second group in macro c+1 (mod 4). In the pass that forms the sum, it
orders by the macro of the X row.

Writes. Each row read is written back exactly D = 18 cycles later. Any
D = 2 (mod 4) would do. The reads of a cycle then use macros c and c+1, and the writes
macros c+2 and c+3, so no macro sees two accesses in one cycle. A pass starts
only when the last write of the previous pass has been made.

Sum pass. The last pass of B reads, each cycle, one row of B (Y), and reads
the row of A (X) at the same position 9 cycles later, and writes S to X. In any
cycle the B read then uses macro c+1, the A read macro c+3 and the S write
macro c+2, so A need not be held in registers for the whole pipeline. At W = 8
this pass runs at one row per buffer per cycle, like W = 4, and takes 532
cycles.

First passes. Pass 1 of A reads its rows from the history: a window row of
four samples from s + 4r is two ring rows when s is not a multiple of 4, in
neighbouring history macros. At W = 8 the two rows of a cycle are consecutive
window rows, so the cycle reads at most three ring rows. Pass 1 of B and R has
nonzero inputs only in the last G positions, which lie in the fourth row of a
group, so it needs history reads only for those groups. It reads the low end
x[s-G+m] in cycle 0 of the group and the high end x[s+N-G+m] in cycle 1,
because the two ends lie 512 ring rows apart, in the same macros. At W = 8,
cycle 0 of a group pair reads the low ends of both groups' edge rows and cycle
1 their high ends, at most three ring rows each. All other rows of these
passes are zero and need no read.

Ring writes. A completed row of four reference samples is written to the
history when its macro is not read by the engine in that cycle. The engine's
reads never wait for a ring write. At W = 4 a ring write waits at most 8
cycles. At W = 8, pass 1 of A reads two or three history macros in every cycle
of a group pair for 256 cycles, so a ring write can wait that long; the
reference staging then fills and ``ref_ready`` stalls the reference for a
while, which the valid/ready stream allows.

Burst accesses. During a cancelled burst the canceller reads S[k] from X and
R[k] from Y, one row of each per subcarrier, in neighbouring macros. It reads
coefficient row j once and writes it back once. A coefficient prefetch waits
for a cycle without a write-back on its macro.

Bank check. The model's ``model/bank_check.py`` replays every pass of every
transform cycle by cycle, at both widths, for every offset s mod 4,096 and
every edge length, together with the burst reads, and fails on any macro with
two accesses in one cycle. It fails, as it should, on a mapping of row r to
macro r mod 4, on both edge ends read in one cycle, and on D = 16, 17 or 19.

Transform time. At width W a pass reads for 2,048 / W cycles, then
drains its pipeline (D cycles) before the next pass starts. With D = 18 and a
2-cycle gap, a pass takes 532 cycles at W = 4 and the eighteen passes of a
window take 9,576 cycles. At W = 8 they take 17 x 276 + 532 = 5,224 cycles.

Window schedule
---------------

Window w closes at t. Its descriptor (``window_valid``, ``window_tag``,
``window_offset``) arrives then, because the engine must start long before the
upstream FFT delivers the subcarriers, one window period later. The period is
(2,048 + CP) x 10 cycles, 21,440 to 23,040 cycles.

In normal operation:

1. While the burst of window w-1 arrives (2,048 subcarriers in natural order,
   at most one per cycle), the canceller and updater read S and R of w-1 from
   the working memory. Window w waits, because both buffers are in use.
2. At the end of that burst both buffers are free. Once the reference samples
   x[s-G] .. x[s+N-1] of window w are in the history, the engine computes A
   in X, B in Y, forms S in X during B's last pass, and computes R in Y.
3. S and R of window w then wait in the two buffers for burst w. The
   canceller prefetches S, R and C and fills the estimate queue of eight
   entries. Window w is ready for its burst only once the queue is full, about
   15 cycles after the window is prepared.

Window states. A descriptor is accepted into a queue of two pending windows.
It is classified two cycles after its acceptance and enters the queue in the
next, if a place is free after that cycle's removals; a stale descriptor takes
no place. Reference samples pass an input register at the port, so the extra
cycle lets the count include a sample transferred at the descriptor's own
edge.
The oldest pending window starts in the engine when the buffers are free and
its samples are in the history. It then owns both buffers, first while it is
computed and then while it is prepared, until its burst ends or it is
dropped. Only one window owns the buffers at a time. The edge length G is
captured when the window's first transform starts, and used for B, R and the
history protection of that window. While a window is pending, its
classification and protection follow ``EDGE`` as it stands, so a pending window
whose oldest sample is overwritten after a larger edge length is written is
dropped as stale at once.

Bursts. A subcarrier starts a burst when it is the first after a core reset,
the first after the previous burst ended, or carries a tag other than that of
the burst in progress. A burst ends with its 2,048th subcarrier, or when a
subcarrier with another tag starts the next burst, or at a core reset. From
release 1.1 it also ends at the limit, 4,097 cycles after its first
subcarrier if it has not ended before, which a burst that keeps the length
condition never reaches. Release 1.0 had no limit, so there a burst with fewer
than 2,048 subcarriers ended only when another tag or a reset arrived. The index k of a subcarrier
is its count within the burst, from 0. At its start a burst is cancelled if the
window that owns the buffers is prepared, ready and carries the burst's tag.
Otherwise it passes through unchanged, is not used for updates, and is
counted.

Tags. A tag a is at or before a tag b when (b - a) mod 256 < 128.

End of a burst. When a burst ends, every window whose tag is at or before the
burst's tag is released:

* the window that owns the buffers, whether prepared or still being computed
  (the engine abandons the window and drains its pipeline), which frees the
  buffers; a cancelled burst's own window is released here without being
  counted as dropped;
* every pending window, whose descriptor is removed.

A descriptor accepted two or more cycles before the edge that ends a burst is
released with it if its tag is at or before the burst's, and one accepted later
enters the queue. This holds for every end of a burst.
Each released window other than the cancelled one is counted as dropped. A
window tagged after the burst keeps the buffers, so a burst never frees a
later window's spectra. A burst that starts in the same cycle as the release of
its own window is never cancelled. A cancelled burst that ends early, by a tag change or at
the limit, writes back the coefficient row that it has started, with only the lanes of the
subcarriers received changed; that row is read again and merged.

Time-out. A prepared window whose burst has not started 24,640 cycles after
its descriptor was accepted (the longest period plus 1,600) is dropped and
counted 24,641 cycles after the acceptance. A burst whose first subcarrier is
accepted at 24,640 cycles is cancelled, and one at 24,641 passes through. A
window prepared later than that is dropped as soon as it is prepared. Its queue is emptied, its buffers are freed, and
coefficient access from the control port is served again. Only a burst that
starts after the window is prepared stops its time-out, so a passed burst of
its tag that started while the window was computed does not.

Reference and history. The tracker counts the reference samples accepted
since the core reset, in a count wider than the ring. At acceptance of a
descriptor it unwraps the 12-bit offset against that count c: the lead
(samples newer than x[s+N-1]) is ((c - N - offset) mod 4,096), taken in
-2,048 .. 2,047, and s = c - N - lead. The window is then:

* stale, if s - G < 0 (it needs a sample from before the reset) or
  s - G < c - 4,096 (the sample is overwritten): it is dropped and counted.
  A window whose x[s-G] is overwritten before it enters the queue is dropped
  as stale. At s - G = c - 4,096 the window may be dropped as stale, since the
  sample that follows the descriptor can complete the ring row over x[s-G]
  before the window is protected;
* waiting, while x[s+N-1] is not yet written to the history;
* ready for the engine otherwise.

The count c includes a sample transferred at the descriptor's own edge. A lead
over 512 samples is counted as a violation of the reference condition, stale
descriptors included, and the window is still computed if its samples are
present. The tracker holds back a ring write that would overwrite the row that
holds x[s-G] of a protected window, and ``ref_ready`` falls once the 8-sample
staging buffer is full. The protected windows are the one being computed,
until the last history read of R's first pass, the oldest pending window, and
the second pending window while the oldest is not waiting for samples (which
keeps out-of-order offsets from locking the reference). A late engine
therefore stalls the reference instead of reading overwritten samples.

Conditions on the neighbours. The schedule rests on three conditions, which
the interface document states and the tracker counts when they are broken:

===================================================== ==========================================
Condition                                             Bound
===================================================== ==========================================
Burst of window w-1, from its first subcarrier        at most 4,096 cycles
to its last
Start of that burst against the descriptor of w       within 1,600 cycles either way
Reference lead when the descriptor of w arrives       at most 512 samples
===================================================== ==========================================

Budget. Under these conditions the engine starts at most 1,600 + 4,096 =
5,696 cycles after the descriptor and finishes 9,576 cycles later, at 15,272
cycles at W = 4, inside the target of 19,296 cycles (10% inside 21,440) with
4,024 to spare. At W = 8 it finishes at 10,920. W = 2 would need 18,432 cycles
of passes alone, so only W = 4 and W = 8 are accepted. The oldest sample that a
window needs, x[s-G], is overwritten (4,096 - N - G - lead) x 10 cycles after
the descriptor. The first pass of R ends 5,696 + 13 x 532 = 12,612
cycles after it at W = 4, so a lead of up to 660 samples at G = 128 needs no
stall of the reference.

Stream path and latency
-----------------------

The path from ``rx_data`` to ``clean_data`` holds four registers: the input
register, the burst classification stage, the estimate alignment stage, which
takes Y - est as the estimate leaves the queue, and the output register, which
takes the saturation and the choice between cancelled and unchanged data.
The latency L is exactly 4 cycles for every subcarrier: ``clean_valid`` is
``rx_valid`` as accepted, delayed by four cycles, and ``clean_tag`` is the tag
delayed alike. The estimate queue keeps the estimates aligned with the
subcarriers, since they arrive in a fixed order but with any gaps.

Units
-----

======================= ================================================================ ==============
Module                  Role                                                             Planned cells
======================= ================================================================ ==============
``transform_engine``    pass sequencing, radix-4 and radix-2 butterflies, three twiddle  20,000
                        multipliers per butterfly, scaling, edge inputs, sum
``row_permutation``     transposes between macro rows and butterfly lanes, one cycle     5,000
``bank_address``        row to macro and address for working and history memories,
                        ring write arbitration
``canceller``           prefetch of S, R and C, estimate C S, estimate queue, stream     9,000
                        path with subtraction
``coefficient_updater`` E conj(S + R), step shift, coefficient row write-back            8,000
``boundary_tracker``    descriptors, sample count, history protection, window and burst  4,000
                        states, time-out, counters
``control_port``        AXI4-Lite slave on ``ctl_clk``, registers, coefficient access     4,000
``twiddle_table``       twiddle lookup from the octant table, in logic, in three
                        register stages, giving Booth digits of the twiddle
``sram_256x128``        wrapper of ``fakeram_256x128`` with its clock gate
``clock_gate``          wrapper of the kit's ICG cell
======================= ================================================================ ==============

Size. The planned cells above add up to the original estimate of about 50,000.
The first synthesis at W = 4 gave 72,323 cells and the RTL at freeze 75,640
(``runs/01-first-synthesis.rst``, ``runs/07-first-signoff-run.rst``), because
the estimate left out the pipeline registers around every multiplier. The
corrected planned size is therefore about 75,000 cells at W = 4. The block
must stay under a ceiling of 100,000 cells after synthesis. The ceiling is
twice the original estimate, because synthesis settings alone can move a cell
count by half, and it is not a planned size.

Pipeline
~~~~~~~~

* The row permutation takes one cycle, register to register.
* Each twiddle multiplier is an 18 x 16 complex product, from Booth partial
  products reduced to carry-save form, a carry add, and the rounding and
  saturation, each in its own register stage. It is the deepest logic in the
  block.
* SRAM read data is registered in the cycle that it arrives.
* ``ref_ready`` and every AXI ready and response output come straight from a
  register.

Clocks, resets, modes and test
------------------------------

Clocks. ``core_clk`` on port ``clk`` has a period of 0.9765625 ns and
``ctl_clk`` on port ``ctl_clk`` 1.953125 ns. Both come from one source with
rising edges aligned. Paths between them are timed as synchronous, one core
period wide, and the trees are balanced to each other at the crossing
registers. Every crossing is such a direct path. The counters are read
straight into ``axi_rdata``, the core takes the edge length, step, freeze and
coefficient request straight from the control port's registers, and the port
takes the coefficient acknowledge and read data straight from the core's, so
the crossings are correct only with the edges aligned at those registers.

Resets. ``rst_n`` (core) and ``ctl_rst_n`` (control) are active low and
synchronous to their clocks. Each is registered at the port and distributed to
the registers that need a reset. Data path registers have no reset.

* A core reset alone clears the engine, the tracker, the sample count, the
  pending and prepared windows, the estimate queue and the counters. It keeps
  the SRAM contents and the control registers. The input register accepts no
  subcarrier, descriptor or reference sample while ``rst_n`` is low, and
  ``ref_ready`` is low. Subcarriers accepted before the reset leave at latency
  L, cancelled as they were classified, so none is lost. A cancelled burst cut
  by the reset leaves each coefficient row either updated or unchanged. A core
  reset up to 6 cycles after a cancelled burst's 2,048th subcarrier, or up to
  8 cycles after an end by the limit or by a tag change, also cuts it. The
  interface document (Resets) gives the rows that each end leaves unchanged.
  Coefficient and counter accesses from the control port answer SLVERR while
  the core is in reset, including one already accepted when the reset starts,
  unless the core has already made it. The core decides its SRAM cycles from
  the registered reset, so no SRAM input depends on the reset port through
  logic, and a write in its SRAM cycle at the first edge of the reset is made
  and answers OKAY.
* A control reset alone clears the registers to their defaults (frozen),
  holds the AXI ready outputs low, and leaves the data path running. A
  coefficient row access already started in the core domain completes.
* In the first cycle after either reset ends, every port accepts transfers.

Modes. In ``func`` both clocks run at their periods and ``scan_en`` is 0. In
``shift``, ``scan_en`` is 1 and both clocks run at 10 ns.

Scan. Every flip-flop is replaced by a scan flip-flop (SDFH, with an inverting
output) after synthesis, in 16 chains (15 on ``core_clk``, 1 on ``ctl_clk``),
stitched by placement. Each chain begins and ends on an ungated flip-flop near
the scan pins, because chain heads and tails are port registers held to the
mean clock arrival. In ``func`` the scan ports keep the catch-all budget of 50%
of the period. The clock gates have their test enable on ``scan_en``. The
engine, the canceller with the updater, the history write path and the control
port each have a clock gate, and every SRAM has one in its wrapper.

Floorplan and clocking
----------------------

The block is one flat partition of 324.0 x 162.0 um with the core 2.16 um
inside the die on every side. The SRAMs stand along the south edge and in
the north-east corner, the logic fills the band above them, signals route on
M1 to M7, and M8 and M9 carry the supply mesh, with the block's supply pins
on M9. What the chip top needs from the routed block (pin positions,
insertion latency, IR drop, power and hold) is in the integration notes.

Outline
~~~~~~~

The outline is a rectangle twice as wide as it is tall, sized for 48%
utilization. Utilization counts cells, taps and macros over the core, as
sign-off counts it, with the cells taken from the synthesized netlist and
every flip-flop at its scan twin's area. Each macro is 16.72 x 84 um with all
its pins on one long edge (M4), and the ten take 14,044.8 um2.

The plan's 6,300 um2 of cells would have given a core of about 291 x 146 um.
The first synthesis at W = 4 gave 9,844 um2 after scan and a core of
319.1 x 157.4 um (``runs/03-first-placement.rst``). The outline was then set
from the RTL at freeze:

================================== ==============
Item                               Area (um2)
================================== ==============
Cells after scan, RTL b20ddad      9,935.7
Taps (floorplan estimate)          255.4
Macros                             14,044.8
Sum                                24,235.9
Core at 48%                        50,491
================================== ==============

A die of height h that is 2h wide, with the core 2.16 um inside it, then
needs (2h - 4.32)(h - 4.32) = 50,491 um2, so h = 162.1 um. The die is
324.0 x 162.0 um, a multiple of the 0.27 um row height, and the core
319.68 x 157.68 um (584 rows), 50,407 um2. The outline is frozen there. The
flow takes the die and core as fixed values, so a later netlist changes the
utilization, not the outline, and the floorplan check fails on any other
die.

================================== ============ ======================
Database                           Utilization  Source
================================== ============ ======================
Floorplan, RTL b20ddad             48.08%       run 08, floorplan
Floorplan, RTL 964ea4b             48.17%       run 15, floorplan
Routed ECO database, RTL b20ddad   49.5%        run 08, sign-off
Final database, RTL 964ea4b        50.2%        run 15, sign-off
Floorplan, RTL 4e86428             49.29%       CI at 2a2c2b2, floorplan
================================== ============ ======================

The floorplan check holds the floorplan's utilization within 1.0 of a target
that follows the netlist, 49% since RTL 4e86428, whose delay line of late
burst starts added 1,600 flip-flops.

Two macro heights (168 um) exceed the core height, so no two macros share an
x span.

Macro placement
~~~~~~~~~~~~~~~

The data flow sets the order of the macros from west to east. Reference
samples enter at the west edge and are written to the history. Pass 1 of
every transform reads the history and writes the working memory, and all
later passes read and write the working memory only. During a burst the
canceller reads S and R from the working memory and the coefficients from
their own pair, and its output leaves at the east edge. The history
therefore sits at the west end, the working memory beside it, and the
coefficient pair in the east, next to the canceller and the output pins.

* History and working macros stand upright along the south edge as four
  pairs, west to east H0|H1, H2|H3, W0|W1, W2|W3. In each pair the west
  macro is mirrored (MY), so that the pins of both face a 20 um channel for
  the pair's 534 nets and their hold buffers. The pairs stand back to back
  at a pitch of 2 x 16.72 + 20 = 53.44 um. Macro backs abut, or the gap is a
  full placement blockage, because rows under 14 um get no taps.
* The coefficient pair C0|C1 stands in the north-east corner, with its
  channel opening south toward the canceller.
* The logic band above the macro row, 73.7 um tall, runs from the west edge
  to the coefficient pair. It holds the input registers, the reference
  staging and the tracker at its west end, the engine with the permutation
  and the twiddle table above the working pairs, and the control port under
  the AXI pins.
* The canceller, the updater and the output registers sit in the south-east
  strip, 105.9 x 73.7 um, below the coefficient pair and beside the east
  pins.

The flow places every macro by script at these positions, and they are the
same in runs 08, 13 and 15:

============== ============= ============= ================ ==============
Pair           West macro    East macro    x, west macro    y (um)
               (MY)          (R0)          and east (um)
============== ============= ============= ================ ==============
History        H0            H1            2.16, 38.88      2.16
History        H2            H3            55.60, 92.32     2.16
Working        W0            W1            109.04, 145.76   2.16
Working        W2            W3            162.48, 199.20   2.16
Coefficient    C0            C1            268.40, 305.12   75.84
============== ============= ============= ================ ==============

The macro row ends at x = 215.92 um. The coefficient pair stands on the M4
track grid of its pins, in the core's north-east corner.

Pins
~~~~

Received, window and reference pins are on the west edge, the cleaned
output on the east edge, and the control port on the north edge, with
``clk`` and ``rst_n`` within 5 um of its centre, where the core tree is
rooted. The scan ports are on the south edge east of the macro row, beside
the chain heads and tails. The integration notes, Pins, give the layers and
positions.

Power grid
~~~~~~~~~~

The grid runs from the M1 and M2 rails to a mesh on M8 and M9, which is fed
at the block's M9 pins. Each layer meets the next one up in its own straps,
because stacked vias from M5 to M8 left M6 pads taller than the deck's
640 nm and V7 cuts without M7 enclosure.

======== =================== ========== ============ ========== ============
Layer    Use                 Width (um) Spacing (um) Pitch (um) Offset (um)
======== =================== ========== ============ ========== ============
M1, M2   rails on the rows   0.018                   0.54       0
M5       straps              0.12       0.072        10.8       0.3
M5       over each SRAM, to  0.12       0.072        2.16       1.08
         its M4 pins
M6       straps              0.288      0.096        10.8       1.0
M7       straps              0.544      0.544        21.6       5.0
M8       mesh                1.6        1.6          21.6       2.0
M9       mesh, block pins    1.6        1.6          21.6       2.0
======== =================== ========== ============ ========== ============

The vias from M5 to M8 are cut at a pitch of 78 nm and those from M8 to M9
at 114 nm, as the rule deck needs. The M2 rails meet M5 through stacked
vias. Every pitch is a multiple of the 0.54 um pair of rows.

Static IR drop must stay within 3% per rail. A chip top's drop adds to the
block's, so the limit is shared, and the block aims at half of it, 1.5%
(10.5 mV of 0.7 V). The requirements assume 2.5 mW per macro. Sign-off's
power analysis took 2.89 mW per SRAM from the kit's typical model in run
08, an estimate. The drop that the routed block measured, and what it
leaves to the top, are in the integration notes, Power.

Clock tree
~~~~~~~~~~

Each clock gets a tree of its own from its pin, built by the stock tree
builder with sink clustering on LVT buffers (BUFx4, BUFx8 and BUFx12f).
The core tree is rooted at the ``clk`` pin at the north centre. Below it,
the clock gates of the engine, of the canceller with the updater and of the
history write path each root a tree of their own, beside the tree of the
ungated registers. The control tree has the control port's clock gate and
its ungated registers. In run 08 the clock gates sit two buffers below the
``clk`` pin, and the trees have 5 to 6 levels of buffers for the engine and
the ungated registers, 4 to 5 for the canceller and 2 to 3 for the history
write path.

The flow's own steps around the tree builder:

* The SRAM clock pins and the clock pins of the SRAMs' clock gates come off
  their nets before the build, because the builder would give the macros a
  tree of their own, clocked well before the registers. Afterwards each
  SRAM hangs on the register tree through its gate and a buffer, which
  stand in for the last two levels of the tree, since the pin's 25 fF would
  slow a whole leaf net. The gate goes beside the branch buffer that feeds
  the leaf buffer nearest to the macro, on the branch's input net, and is
  sized up from the RTL's ICGx1 to drive the wire to the macro. The buffer
  (BUFx8) goes beside the macro's clock pin, outside its keep-out. The
  flow's clock report gives the insertion delay of each macro's clock pin
  against the register mean at slow and fast.
* The control tree is delayed at its root by delay buffers until the two
  clocks meet at the crossing registers.
* A port register that arrives early gets a buffer on its clock pin, so that
  the port registers stay near the mean arrival from which the port budgets
  count.
* The tree's buffers and inverters are held against timing repair, because
  repair swapped tree buffers to SLVT and moved whole branches.
* Repair after the tree, at global route and in the ECO delays the clock of
  register groups that miss setup where the paths that they launch have the
  time (useful skew), and gives far clock sinks a BUFx6f three quarters of
  the way from their leaf driver.

The useful skew is deliberate, so the skew of the finished block is larger
than that of the tree as built. In run 15 the tree as built had 55.8 ps of
skew on ``core_clk`` at slow (371.7 to 427.5 ps). The flow's clock report
on run 15's ECO database, in functional mode, gives:

.. table:: Clock arrival at the registers, run 15, ECO database (ps)

   =========== ====== ========== ======= ================ ======= ================
   Clock       Corner Registers  Mean    Range            Skew    Port registers
                                                                  from the mean
   =========== ====== ========== ======= ================ ======= ================
   core_clk    slow   7,844      348.7   321.4 to 395.0   73.6    within 31.1
   core_clk    fast   7,844      174.0   159.5 to 201.2   41.7    within 22.8
   ctl_clk     slow   101        370.5   343.2 to 397.1   53.9    within 27.3
   ctl_clk     fast   101        193.0   177.6 to 210.8   33.2    within 17.7
   =========== ====== ========== ======= ================ ======= ================

At slow the report takes the late arrival and at fast the early one. It
counts from the clock port driven through the constraints' BUFx2 driving
cell, so its figures are later than the insertion latency of the timing
models in the integration notes, Clocks. At the crossing registers
``core_clk`` arrives 32.5 ps before ``ctl_clk`` at slow and 23.7 ps before
it at fast. In run 15 the tree held 1,933 clock buffers and inverters, with
6 delay buffers on ``ctl_clk`` and 2 for early port registers, and repair
added 64 useful skew buffers (1 after the tree, 63 at global route and none
in the ECO) and 10 for far clock sinks.

Flip-flops and clock buffers are LVT. SLVT is used only where repair needs
it, capped at 25% of the cells. After the ECO, the threshold swap puts on
RVT, for power, every LVT logic cell whose worst setup path has 100 ps to
spare; the kit's typical Liberty gives an RVT cell 20 to 50% less internal
energy than its LVT twin, with the same footprint and pins, so the routing
stays as it is. The swapped cells on a path that then falls under 30 ps go
back to LVT, as does the driver of a net whose slew or capacitance limit
the swap breaks.

Margins
~~~~~~~

The block is closed with these margins on top of the sign-off corners:

================================ ============ ==========================================================
Margin                           Value        Reason
================================ ============ ==========================================================
Setup uncertainty                30 ps        requirements, every clock and mode
Hold uncertainty                 8 ps         requirements, every clock and mode
On-chip variation                5% each way  requirements, a derate on every cell and wire in both modes
SRAM cell delay                  10% each way the SRAM has a typical model only, so figures that rest
                                              on it are estimates
Setup at global route            15 ps        two standard deviations (7.8 ps) of the estimate against
                                              the routed slack on run 08's worst register paths
                                              (``runs/12-route-correlation.rst``)
Hold repair after the tree       10 ps        the repair at global route follows with the larger margins
Hold at global route,            18 ps        the 5 ps kept below, plus the worst loss from the global
flip-flops                                    route estimate to the routed extraction at a flip-flop
                                              (11.3 ps in run 13) and about 2 ps
Hold at global route,            24 ps        the same for SRAM inputs, where the loss was 2.6 ps on
SRAM inputs                                   average and 14.0 ps at worst in run 13 (``make
                                              rc-compare``)
Clock slew at the slow corner,   60 ps        sign-off's limit is 60 ps at TT, which the flow does not
clock repairs and ECO                         load; run 20's one pin over it read 61.9 ps at TT and
                                              69.2 ps at SS, so 60 ps at SS leaves about 6 ps at TT
Hold kept without a new route    5 ps at FF   most of what a flat top takes from hold inside the
                                              block (the integration notes, Hold)
Setup in the ECO                 30 ps        routing the block again took 13 ps of the repaired setup in
                                              run 13, 2.4 ps in run 15 and 19.6 ps in run 19; the
                                              threshold swap takes what routing leaves short
Hold in the ECO                  15 ps        routing the block again took 5.5 ps of the repaired hold
                                              in run 13 and 4.3 ps in run 15
Setup in the threshold swap      5 ps         paths under it get SLVT logic cells after the ECO, without
                                              a new route
RVT in the threshold swap        100 ps to    a logic cell goes to RVT where its worst setup path has
                                 spare, 30 ps this to spare; its cells go back to LVT on a path that falls
                                 floor        under the floor, the ECO's setup margin
Static IR drop                   1.5%         half of the 3% per rail, the rest left to the top
================================ ============ ==========================================================

Sign-off itself adds no margin beyond the uncertainty and the derates.

Power
-----

The power figure is sign-off's at TT on the sustained workload (the bench
run ``workload``), with the activity of that run on every pin. The locked
limits add the requirements' 2.5 mW to every macro for the IR and power
analysis, so 25.0 mW of the figure is fixed. Release 1.1 took 71.4 mW,
54.0 mW of it in the ten SRAMs (run 17). The goal is at most 50.0 mW, 30%
below release 1.1, with every other target held.

Where the SRAM power goes. The kit's Liberty model of the macro charges
1.345 pJ of internal energy on every clock edge, whatever ``ce_in`` is, so a
macro on a free-running clock takes 2 x 1.345 pJ x 1.024 GHz = 2.75 mW.
Leakage adds 0.13 mW and pin transitions about 0.01 mW a macro. With the 2.5
mW adder, a free-running macro takes 5.39 mW and ten take 53.9 mW. The part
that a change can reach is the clock energy, 27.5 mW for the ten; the floor
of the SRAM figure is 25.0 + 1.3 = 26.3 mW.

How busy the macros are. From the schedule, a window's eighteen passes
give each working macro 256 reads and 256 writes a pass at W = 4, 4,608
accesses, and a cancelled burst reads one row of X and one of Y per
subcarrier, 1,024 reads a working macro. That is 5,632 accesses, 26% of the
shortest window period of 21,440 cycles. A history macro takes a ring write
every 16 reference samples (160 cycles) and its share of the first-pass
reads, about 2%. A coefficient macro holds 256 of the 512 coefficient rows,
each read once and written back once per window, 2.4%. The bench counts
every macro's reads, writes and clock edges. On the sustained workload
(276,083 cycles) it counts:

============== ====== ======= ========== =============================
Macros         Reads  Writes  Duty       Source
============== ====== ======= ========== =============================
history 0-3    2,592  1,368   1.43%      bench, ``workload`` run
working 0-3    27,648 20,736  17.53%     bench, ``workload`` run
coefficient    4,352  3,328   2.78%      bench, ``workload`` run
0-1
============== ====== ======= ========== =============================

The working macros are busy for less of the run than the schedule's 26%,
because the workload's windows come further apart on average than the
shortest period. Over the ten macros an access falls in 8.1% of the cycles.

The changes, in order of size:

1. A clock gate per macro (Memories), so that a macro's clock energy follows
   its accesses. At the measured duty the ten clock pins take 2.2 mW
   instead of 27.5 mW, and the SRAMs about 28.6 mW.
2. Registers that load in idle cycles (the transpose slots, the SRAM write
   data and addresses, and idle datapath registers) can be held. Most of a
   register's power is the internal power of its clock pin, which a held
   register still draws, so holding one saves only its switching power and
   that of the logic behind it. The power analysis of release 1.1 puts all
   switching power of the registers at 0.41 mW.

With the first change alone the estimate is about 46 mW: 28.6 mW in the
SRAMs and 17.4 mW in the logic as in release 1.1.

What the change saved, estimated and measured (sign-off power at TT on the
``workload`` run):

=============================== ============ ============ ============
Figure                          Estimate     Run 19       Run 20
=============================== ============ ============ ============
Ten SRAM clock pins             2.2 mW       3.67 mW      3.66 mW
(from the SRAM's Liberty)                    (with pins,  (with pins,
                                             leakage)     leakage)
SRAMs with the fixed 25.0 mW    28.6 mW      28.66 mW     28.66 mW
Clock network                   5.94 mW      5.94 mW      5.78 mW
Sequential and combinational    11.5 mW      11.55 mW     11.51 mW
Block                           about 46 mW  46.16 mW     45.96 mW
Saved against release 1.1       25.4 mW      25.28 mW     25.48 mW
(71.44 mW, run 17)
=============================== ============ ============ ============

The estimate's 2.2 mW is the clock energy alone; the measured SRAM rows
also hold each macro's 0.129 mW of leakage and its pin transitions, 1.3 mW
and up to 0.1 mW for the ten, so clock energy is about 2.3 mW of the 3.66.
Run 19 is the first implementation, run 20 the release run of release 1.2
(``runs/19-gated-sram-clocks.rst``, ``runs/20-release-1.2.rst``). The
second change was not taken.

Release 1.3 (run 23, ``runs/23-operands-on-gated-clock.rst``) adds the
tracker's delay line of 1,601 flip-flops for the burst timing count, whose
registers take 2.06 mW although their data never toggles on the workload.
With the threshold swap's LVT logic, the block took 50.195 mW; with 61,351
logic cells on RVT it takes 49.79 mW: 28.67 mW in the SRAMs, 7.95 mW in
the clock network, 8.05 mW in the flip-flops and 5.13 mW in the other
logic (``runs/23-power-units.rst``). The delay line is not clock gated.

Timing of the gates. A gate's enable is the macro's chip enable, formed
from registers in the cycle before the access, and the gate latches it
while the clock is low. The gate sits above the macro's clock pin, so its
clock edge comes earlier than the macro's by the gate's own delay and that
of the buffer below it, about 90 ps at SS, and its enable must arrive that
much earlier than ``ce_in`` must. The enable path is a few gates from a
register, and the flow's clock report gives its slack for every macro. The
gated clock is balanced with the register tree like the macro pins of
release 1.1, because read data goes straight to registers and write data
and addresses come from them.

Scan. In ``shift`` the test enable opens every gate, so that the macros
see the shift clock as the registers do and no gate's state depends on the
chains' contents. The chip enables then follow the chains' contents, so the
SRAM contents are not kept through a scan shift, as in release 1.1.
