Design review
=============

The plan of the echo canceller was reviewed before design work by reviewers
who had no part in it and were given only the requirements and the plan. Each
finding below comes with the concrete case that fails, its severity, the fix
taken into the specification (or the reason for none), and the test or run
that covers it. Findings R1 to R16 come from the first review of the plan, and
R17 to R21 from a second reading of the plan against the requirements. Bench
runs are named by their ``+test`` argument; model tests by their file in
``model/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A fixed linear taper puts the correction's cyclic image at the window
       end. On a single-tap echo at the window start, which C A alone cancels
       exactly, the correction leaves the echo at -13.6 dB, and an updater
       error of E - C R biases C by about G/N.
     - serious
     - The error is the residual E and the regressor S + R. The edge length is
       a register (0, 16, 32, 64, 128). The specification names the short and
       dispersive channels and sets the default from a float model of them.
     - ``test_channels.py``; bench runs ``edge0`` and ``workload``
   * - R2
     - With spectra scaled by 1/N, a step of 2^-step rounds every update to
       zero: at -12 dBFS, E\|A\|^2 is one Q2.14 LSB.
     - serious
     - mu = 2^(K - step) with K = 11, applied to the full-width product and
       rounded once.
     - ``test_convergence.py``; ``workload`` compares the coefficients
       read back with the model
   * - R3
     - At W = 8 the pass that forms S = A + B needs four reads and two writes
       a cycle on four single-port macros.
     - serious
     - That pass runs at one row per buffer per cycle (256 cycles more).
     - ``bank_check.py`` at both widths; bench run ``w8``
   * - R4
     - A burst that never comes (wrong tag, early or lost) left S and R in
       both buffers for good, and every later burst passed through.
     - serious
     - A burst end releases every window at or before its tag, and a time-out
       drops a prepared window whose burst does not come (R19).
     - ``lost``
   * - R5
     - A core reset alone re-based the ring against the descriptor source, so
       a first window after the reset read samples never written.
     - serious
     - The sample count restarts with the reset, and so do the source's
       offsets. A window that needs a sample from before the reset passes
       through and is counted.
     - ``corereset``; gate simulation from random starts
   * - R6
     - The engine's start depends on the previous burst, which the
       requirements do not bound. A burst spread over the whole period leaves
       no time, a CP change moves the burst by 1,600 cycles, and a large
       reference lead lets R's first pass read overwritten history.
     - serious
     - The interface document states three conditions (burst at most 4,096
       cycles, start within 1,600 cycles of the next descriptor, lead at most
       512 samples), the tracker counts each breach, and ``ref_ready`` falls
       before a needed row is overwritten.
     - ``workload`` (CP 256 and 96, bursts at the bound); ``refstress``
   * - R7
     - A 32-bit AXI coefficient write is a read-modify-write of a 128-bit row.
       Between the updater's read of a row and its write-back, the AXI write
       is lost, or the other three lanes' updates are reverted.
     - serious
     - Coefficient accesses wait, with ready low, from the first prefetch of a
       window to the last write-back of its burst.
     - ``axi``
   * - R8
     - A core reset alone cleared the stream pipeline, so subcarriers already
       accepted never left.
     - serious
     - The input register stops accepting during the reset, and subcarriers
       already accepted leave at latency 4.
     - ``corereset``
   * - R9
     - A burst 1 to 7 cycles after its spectra become ready found the
       estimate queue empty.
     - minor
     - A window is ready only once its first estimates are queued.
     - ``lost`` (late descriptor)
   * - R10
     - An AXI access accepted just before a core reset never got a response.
     - minor
     - The control port answers it with SLVERR.
     - ``corereset``
   * - R11
     - The kit's SRAM model ORs every write into the old row, so in-place
       passes and ring wraps corrupt in simulation.
     - minor
     - The project's own SRAM model writes by replacement. The benches
       overwrite non-zero rows.
     - every bench run
   * - R12
     - The first pass of B and R reads both ends of the edge, 512 ring rows
       apart, which the row-interleaved history puts in the same macros.
     - minor
     - The two ends are read in different cycles of the group, in its zero
       input slots.
     - ``bank_check.py``
   * - R13
     - 282 x 141 um gives 51% utilization, not 48%, and the flow's core
       utilization setting sees the netlist before scan.
     - minor
     - The outline is set by the floorplan script from the post-scan cell
       area.
     - floorplan check script in CI
   * - R14
     - A combinational path from a valid input to a ready output cannot meet
       two port budgets in one cycle.
     - minor
     - Ready and response outputs come straight from registers.
     - timing runs
   * - R15
     - Chain heads and tails are port registers held near the mean clock
       arrival, and stitching by placement can put them behind clock gates.
     - minor
     - Chains begin and end on ungated flip-flops near the scan pins. Scan
       ports keep the catch-all budget in ``func``.
     - floorplan check script (chains)
   * - R16
     - The 3% drop should be shared with the node top, since drops add.
     - minor
     - Not taken: the block is one level and 3% is its own limit. It aims at
       half, and the integration notes give the measured drop.
     - IR drop in the full sign-off run
   * - R17
     - S and R of w-1 are prepared and burst w-1 is lost. Burst w passes
       through, and its end drops w-1 but not the pending w, whose samples
       stay protected. The engine then computes w after its burst, and every
       later window the same way, until a core reset.
     - serious
     - A burst end also releases every pending window, and the window being
       computed, whose tag is at or before the burst's tag.
     - ``lost`` (lost burst, then windows cancelled again)
   * - R18
     - After a core reset, window w-1 will pass through and w starts at once.
       Burst w-1 then ends while w is computed and, if every burst end freed
       both buffers, the next window would overwrite S of w before its burst.
     - serious
     - A burst end frees only buffers held by a window at or before its tag.
       The engine starts whenever the buffers are free and the samples are
       present, with no need for an earlier burst.
     - ``corereset``
   * - R19
     - Coefficient accesses wait from a window's first prefetch, which comes
       long before its burst. If the burst never comes, the AXI master waits
       for ever, and the registers behind the same port are out of reach.
     - serious
     - A prepared window whose burst has not started 24,640 cycles after its
       descriptor is dropped and counted, and coefficient access is served.
     - ``timeout``
   * - R20
     - The received port has no first or last marker. After a core reset in
       the middle of a burst, counting 2,048 subcarriers per burst shifts the
       index of every later subcarrier.
     - serious
     - A tag change, the first subcarrier after a reset, or the first after a
       burst's 2,048th starts a burst, and it ends at 2,048 subcarriers or at
       the next start.
     - ``corereset``
   * - R21
     - The edge length is a live register. A write between B and R of one
       window gives them different tapers, and all 2,048 coefficients are
       then updated from a wrong regressor. Step and freeze have the same gap
       within a burst.
     - serious
     - The edge length is captured when a window's first transform starts,
       and step and freeze at the first subcarrier of each burst.
     - ``axi``
