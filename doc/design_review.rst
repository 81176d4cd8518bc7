Design review
=============

The plan of the echo canceller was reviewed before design work by reviewers
who had no part in it and were given only the requirements and the plan. Each
finding below comes with the concrete case that fails, its severity, the fix
taken into the specification (or the reason for none), and the test or run
that covers it. Findings R1 to R16 come from the first review of the plan, and
R17 to R21 from a second reading of the plan against the requirements.
R22 to R28 come from run 08, the first sign-off of the whole flow, and changed
the design or the flow after freeze; R29 and R30 are flow defects found
before the release run. R31 changed the function after release 1.0, as
release 1.1. P1 to P4 come from the review of the release 1.2 plan (power
recovery) by one reviewer with no part in it, and Q1 to Q5 from the review of
its clock structure change, made the same way before the change's RTL was
written. Bench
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
   * - R22
     - A block port drives a macro pin through logic. ``rst_n`` gated the
       coefficient write enable and, through the address mux, the address of
       both coefficient SRAMs, with half a period of input delay, a wire
       across the die and three hold buffers: setup -5.1 ps at SS.
     - serious
     - The canceller decides its SRAM cycles from the registered reset. A
       write in its SRAM cycle at the first edge of a core reset is made and
       answers OKAY; the interface document gives the cycles.
     - ``resetaccess``, ``make port-paths``, run 13
       (``runs/09-reset-to-sram.rst``)
   * - R23
     - ``scan_en`` reaches 7,949 pins and was left to the flow's last slew
       repair: 0.351 ns at FF against the 0.32 ns limit after routing.
     - serious
     - A buffer tree by region, built at the start of the clock tree stage,
       held dont_touch, with a stop if any pin is over 90% of the limit.
     - run 13 electrical (``runs/11-scan-enable-tree.rst``)
   * - R24
     - The ECO repaired slew and hold on wire load models (EST-0027), so slew
       repair found nothing and 269 hold buffers were sized without wires.
     - serious
     - The ECO estimates from a global route and reads the extraction over
       it, and stops on any wire-load fallback.
     - failing copy and run 13 (``runs/12-route-correlation.rst``)
   * - R25
     - Global route read setup 38 ps better than routed. The platform's wire
       values are pessimistic on most nets, and a 218 um SRAM read net with
       its extracted coupling at the far end read twice its estimate.
     - moderate
     - Fitted wire values for global route and the ECO, a 15 ps setup margin
       there, and no net over 150 um unbuffered after placement.
     - ``make rc-compare``, run 13 (``runs/12-route-correlation.rst``)
   * - R26
     - The floorplan sized the core from the synthesized area on every run,
       so any netlist change after freeze moved the outline.
     - moderate
     - The die and core are fixed values in the flow's settings, and the
       floorplan check fails on any other die.
     - ``make check-floorplan-fails`` (``outline/frozen``)
   * - R27
     - Hold was +1.6 ps at FF, and a top that times six instances reads hold
       inside a block 4 to 6 ps worse than the block alone.
     - moderate
     - Global route repairs hold to 18 ps at flip-flops and 24 ps at SRAM
       inputs, each the 5 ps kept plus the worst loss from the global route
       estimate to the routed extraction; the routed database is kept where
       hold at FF has 5 ps, and the ECO otherwise repairs to 15 ps.
     - ``make rc-compare`` (hold table), run 14
       (``runs/14-empty-build-signoff.rst``)
   * - R28
     - Three mutant survivors changed what the block does without changing a
       port: extra SRAM reads and prefetch entries, extra register loads.
     - minor
     - The bench judges every working SRAM read against the Memories section
       of the specification.
     - mutants check (``runs/10-mutant-survivors.rst``)
   * - R29
     - The threshold swap asked for paths under 5e-12 in the constraints'
       unit, which is ps, so it swapped cells only on failing paths and none
       on paths between 0 and 5 ps.
     - minor
     - The margin is given in ps.
     - the swap at a 12 ps margin on run 13's routed database (2 paths, 23
       cells, setup +9.2 to +12.2 ps; ``runs/14-empty-build-signoff.rst``)
   * - R30
     - The ECO ended its keep path with a return at the top level of its
       session, so a routed database that needed no repair stopped the
       stage.
     - moderate
     - The keep path ends the session with exit.
     - the ECO stage with a keep threshold of 0 ps on run 13's routed
       database, and run 14
   * - R31
     - The upstream FFT stops in mid-window (its channel is disabled or
       reconfigured, or it is reset), and software then reads the
       coefficients to save them. The cancelled burst has stopped short of
       2,048 subcarriers without a tag change, so ``axi_arready`` stays low
       with no bound and the node's control bus hangs. An AXI4-Lite target on
       a shared control bus must answer every access within a bounded time.
     - serious
     - Release 1.1: a burst that has not ended 4,096 cycles after its first
       subcarrier ends in the next cycle, as at a tag change, and is counted
       in ``BURST_LENGTH_ERRORS``. Every coefficient access is answered within
       19,201 core cycles at W = 4 and 23,553 at W = 8 (the interface
       document, Registers). Made as an ECO on release 1.0's routed database.
     - bench runs ``stall``, ``stalledge`` and ``stalltag`` of release 1.1,
       with the bound asserted in every run; ``model/test_bursts.py``;
       equivalence of the ECO's netlist with the patched RTL (sign-off,
       runs 16 and 17)
   * - R32
     - The clock repairs split only clock sinks more than 40 um from their
       driver, and the ECO kept a routed database on the Liberty slew limit
       alone, so a control register's clock pin came to sign-off with 61.9
       ps of slew at TT against 60 ps (run 20, release 1.2's release run).
     - serious
     - Every register clock pin is held to 60 ps of slew at the slow corner
       (69.2 ps there for 61.9 at TT on that pin): the clock repairs at
       global route and in the ECO give the pins over it a split buffer, and
       the ECO keeps a routed database only with none over it.
     - ``make clock-slew`` on run 20's global route and final databases
       (three pins over; none after the split, routed globally on the first
       and estimated from placement on the second); sign-off's ``clocks``
       check in the next release run, not yet run
   * - P1
     - With the macro clocks gated, working macro 0 reads address 0 at a
       prefetch and gets no edge in the next two cycles. The SRAM model's
       record still shows that read, so the activity checks judge a read with
       no partner and no write-back and fail on every burst.
     - serious
     - The model counts its own edges and the checks take a macro without an
       edge in a cycle as idle, keeping every rule. A new rule fails an
       access that gets no clock edge.
     - ``tests/unit/run_activity_checks.sh`` (a read whose data is not used,
       a row read five times in a window, a gate enabled a cycle late, each
       failing); every bench run
   * - P2
     - The flow's SRAM clock step stops with FLW 202 on a macro clocked by
       another net, and an ICGx1 driving the macro's 25 fF pin alone gives
       187 ps of clock slew at TT against the 60 ps limit.
     - serious
     - The clock step places each SRAM's gate, sized to ICGx4, beside its
       branch buffer and a BUFx8 beside the macro below it, in place of the
       two stand-in buffers of release 1.1.
     - the flow's clock report per macro at SS and FF; the clocks check
   * - P3
     - The pin script gives each group an edge span, and the pin placer
       orders pins by wire length, so a new synthesis and placement moves
       pins and the abstract no longer equals ``views/echo_canceller.lef``.
     - serious
     - Every signal pin is placed, fixed, at its position in
       ``views/echo_canceller.lef``, read from that file before pin
       placement.
     - the rebuilt check; ``make pin-map``
   * - P4
     - The locked limits add 2.5 mW to each macro, so 25.0 mW of the SRAMs'
       54.0 mW is fixed, and holding SRAM inputs steady saves under 0.1 mW.
     - minor
     - The Power section of the specification gives the floor of the SRAM
       figure, 26.3 mW.
     - the power analysis by group and instance (``checks/power_units.py``)
   * - Q1
     - The shift timing report holds ``scan_en`` at 1, so OpenSTA passes no
       edge through the SRAM gates, the macro clock arrival is empty, and the
       SRAM clock report stopped the ECO stage on a Tcl error.
     - serious
     - The report names a macro clock pin without an arrival and goes on.
     - the shift timing report of the ECO and threshold swap stages
   * - Q2
     - The specification put the gate's enable ahead of ``ce_in`` by the
       buffer's delay alone; with the gate's own delay it is about 81 ps at SS
       (40.2 ps gate and 49.0 ps buffer with 60 um of wire).
     - minor
     - The Power section gives both delays.
     - the SRAM clock report's enable slack at SS; sign-off setup
   * - Q3
     - The Power section's duty of 27% a working macro and 12% over the ten
       did not follow from the schedule (25 to 26%) and is above what the
       workload measures (17.5% and 8.1%).
     - minor
     - The Power section gives the schedule's count and the bench's measured
       duty per macro.
     - the bench's per-macro activity lines in the ``workload`` run; sign-off
       power
   * - Q4
     - The specification opened the gates in ``shift`` without a reason, and
       did not say that the macros are written from the chains' contents there.
     - minor
     - The Power section, Scan, gives the reason and says that the SRAM
       contents are not kept through a scan shift.
     - the scan shift check (every chain, the gates open)
   * - Q5
     - The global route's hold mend placed its buffer at the endpoint cell's
       origin, which for an SRAM input lies inside the macro, tens of um from
       the pin.
     - minor
     - The buffer goes beside the endpoint's pin.
     - the global route log's ``hold_mend`` lines; the placement check
