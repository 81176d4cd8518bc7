Global route against routed timing, and the ECO
===============================================

Routed setup read 38 ps worse than global route in run 08 (-39.0 against
-0.5 ps) and 23 ps better in run 07, so closure rested on an ECO that routed
the whole block again, and that ECO repaired slew and hold on wire load
models. This record covers the calibration of the global route's wire values,
the buffering of long nets, and the ECO's parasitics and routing.

Wire values at global route
---------------------------

``make rc-compare`` times the global-routed database (``5_1_grt.odb``) on the
global route estimate, once with the platform's values and once with
``flow/wire_rc.tcl``, and the routed base database (``6_final.odb``) on its
extraction. It compares the 200 worst setup endpoints in func at the slow
corner, stage by stage, and the clock arrival at every register.

Summed over every net, the platform's values gave 15% more wire capacitance
and 24% more resistance than the extraction. Global route overstates M2
length by 63% and M3 by 26%, and the platform's M2 resistance is 46 ohm/um
against 30 fitted. The extra load slowed cell delays through slew, so register
paths read 20 ps worse at global route than routed, and clock arrivals 56 ps
(``core_clk``) and 42 ps (``ctl_clk``) late. ``flow/wire_rc.tcl`` sets each
layer's resistance and capacitance per corner, fitted to the extraction
against the routed length on each layer. Via resistance matched the fit and
keeps the platform's value. The values apply to global route and the ECO only,
so the placement and clock tree stages are unchanged.

============= =================== ===================
Layer         R, kohm/um          C, fF/um
              platform / fitted   platform / fitted
============= =================== ===================
M2            4.62e-2 / 2.99e-2   0.185 / 0.151
M3            3.63e-2 / 3.13e-2   0.154 / 0.131
M4            2.03e-2 / 1.79e-2   0.189 / 0.176
M5            1.93e-2 / 1.88e-2   0.172 / 0.149
M6            1.19e-2 / 1.15e-2   0.176 / 0.159
M7            1.25e-2 / 1.20e-2   0.147 / 0.162
============= =================== ===================

Run 08's databases, estimate less routed in ps, as mean / standard deviation
over the 200 worst endpoints (179 start at a register or port, 21 at an SRAM
read output). The routed setup WNS is -39.0 ps, and +9.9 ps without the SRAM
read paths.

==================== ================= =================== ============== ============= =========== ===========
Wire values          Setup WNS         Without SRAM reads  Register       SRAM read     core_clk    ctl_clk
                     (error)           (error)             paths          paths         arrival     arrival
==================== ================= =================== ============== ============= =========== ===========
Platform             -0.6 (+38.4)      -0.5 (-10.5)        -20.0 / 6.6    +104.6 / 28.3 +56.4 / 3.8 +42.2 / 6.3
``flow/wire_rc.tcl`` +12.3 (+51.2)     +13.9 (+3.9)        -1.3 / 7.8     +148.2 / 17.9 +36.7 / 3.0 +30.9 / 4.2
==================== ================= =================== ============== ============= =========== ===========

On register paths the fitted values put the estimate within 1.3 ps of the
routed slack on average, with a standard deviation of 7.8 ps, so the global
route repairs keep a setup margin of 15 ps (``GRT_SETUP_MARGIN``), two
standard deviations. About 24 ps of the remaining clock lateness is the
``clk`` port net (87 um, mostly on M5, 8.8 fF routed against 13.2 fF
estimated, since it has no neighbours); it is common to launch and capture.

Run 13, with the fitted values in its global route stage and the long-net
buffering below, in the same terms. The routed setup WNS is +9.2 ps; 196 of
the 200 worst endpoints start at a register or port.

==================== ================= =================== ============== ============= =========== ===========
Wire values          Setup WNS         Without SRAM reads  Register       SRAM read     core_clk    ctl_clk
                     (error)           (error)             paths          paths         arrival     arrival
==================== ================= =================== ============== ============= =========== ===========
Platform             -22.1 (-31.2)     -22.1 (-31.2)       -21.7 / 9.3    -0.1 / 0.5    +61.1 / 4.3 +40.6 / 6.9
``flow/wire_rc.tcl`` +15.4 (+6.2)      +15.5 (+6.3)        -0.3 / 8.2     +59.9 / 0.1   +40.9 / 3.6 +29.4 / 4.5
==================== ================= =================== ============== ============= =========== ===========

Global route now predicted the routed WNS 6.2 ps high, inside its 15 ps
margin, where run 08's miss was 38.5 ps. The worst routed paths are register
paths into the canceller's multiplier products (``spectrum_s`` to
``product_ii_high[22]``, +9.2 ps routed, +21.6 ps at global route). Their
largest errors are on the high-fanout nets (40 to 64 loads) that placement
repair buffered: net stages driven by those buffers read 2.7 ps low on average
at global route, against 0.2 ps for other nets, and single stages up to 25 ps
low. The clock still arrives about 41 ps late at global route, common to
launch and capture. ``make rc-compare`` reports the parasitic annotation but
does not judge it; both runs show 810 unannotated drivers, which were not
examined.

Long SRAM read nets
-------------------

The WNS gap was not a layer value. Every failing routed endpoint of run 08
started at ``u_history_1.u_macro/rd_out[14]``, whose net runs 218 um straight
on M4 inside the read bus. The extraction gives it one 3.93 kohm resistor with
51 of its 58 fF of coupling at the far end, so the routed wire delay is
238 ps, against 111 ps estimated. Sign-off's extraction of the ECO database
matched the flow's on the 82,720 common nets (capacitance within 0.01%,
resistance within 0.1%), so sign-off sees the same delay. Placement repair
now runs ``repair_design -max_wire_length 150`` ahead of setup repair; in
run 13 it found 196 long wires and put 200 buffers on them. The SRAM read
nets still read about 60 ps low at global route in run 13 (``rd_out[1]`` of
history SRAM 0: 70.8 ps routed against 35.1 ps estimated on a 29 fF net), but
each now ends at a buffer, and the SRAM read paths keep 20 ps of slack or
more.

The ECO
-------

Run 08's ECO log::

    [WARNING EST-0027] no estimated parasitics. Using wire load models.

``flow/eco.tcl`` now extracts the routed database, global-routes it with the
fitted values, estimates every net and reads the extraction over the
estimate, so unchanged nets keep their extracted parasitics and the nets that
the repairs change get the estimate. Every repair runs inside a guard that
stops the stage on EST-0027 or a wire-load message, and ``make eco`` fails if
the log shows one. With the estimate removed in a copy, the stage stopped as
it must::

    [ERROR FLW-0151] repair_design ran without parasitics: [WARNING EST-0027] no estimated parasitics. Using wire load models.

Slew repair keeps a 20% margin and hold repair the 10 ps setup margin. The
routed database is kept as it is when setup is met, hold has its 10 ps margin
and no slew or bare port is left.

========================== ============================ ============================
Step, run 08's database    Run 08's ECO                 ECO of commit e43076f
========================== ============================ ============================
Routed, start              setup -39.0, hold -5.0       setup -39.0, hold -5.0
Useful skew                10 buffers, setup +10.2      10 buffers, setup +10.2
Slew repair                EST-0027, nothing found      5 violations, 7 buffers
Hold repair                EST-0027, 269 buffers        239 buffers, hold +10.0
After repair, estimate     -                            setup +10.2, hold +10.0
========================== ============================ ============================

Figures are the flow's own, in ps, at SS for setup and FF for hold, on
``flow/clock_tree.sdc``. The new ECO was not routed on run 08's database, so
its figures end before routing.

Routing only what changed
-------------------------

Run 08's incremental reroute met 881,645 violations at 30% of the router's
first pass. The routed database keeps route guides for every net (749,649 on
82,735 nets), and the detailed router routes every net that has guides, over
the wires that it already has. With the guides of the unchanged nets taken up
(517 nets kept theirs), the first pass stayed clean to 20%, but it still
worked through the whole block::

    [INFO DRT-0199]   Number of violations = 493.
    [INFO DRT-0267] cpu time = 03:10:58, elapsed time = 00:52:20, memory = 32377.66 (MB), peak = 33154.70 (MB)
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 394 violations.
        elapsed time = 00:12:47, memory = 32713.29 (MB).

That is 3 h 11 min of CPU for 517 nets on 4 threads, against 3 h 48 min for
the full route's first pass in run 08, and the second pass went at the same
pace. The run was stopped in its second pass for memory, so it was never seen
to reach zero violations. The ECO therefore keeps the full reroute as its
default, and ``FLOW_ECO_ROUTE=incremental`` selects the incremental route. The
retry on DRT-1231, which destroys the named nets' wires and routes again, was
never triggered.
