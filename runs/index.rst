Runs
====

One row per run that decided something. Slack is setup at SS in ps; hold is
at FF. A dash means the stage did not produce the figure.

=== ============================ ============ ============== ======== ========= ====== ========= ========= ================
No  Run                          Commit       Stage reached  WNS      TNS       Hold   Overflow  DRC       Area (um2)
=== ============================ ============ ============== ======== ========= ====== ========= ========= ================
01  first synthesis, W = 4       33edac8      synthesis      -        -         -      -         -         22,884 with SRAMs
01  first synthesis, W = 8       33edac8      synthesis      -        -         -      -         -         27,465 with SRAMs
02  mutants, first               f644e69      bench          -        -         -      -         -         -
02  mutants, after fixes         5aab954      bench          -        -         -      -         -         -
03  placement A                  33edac8      detailed place -59.1    -935      -      -         -         24,304 (core 50,226)
03  placement B                  098e460      detailed place -4.7     -18.6     -      -         -         24,277 (core 50,226)
04  reset check, first           098e460      synthesis      -        -         -      -         -         -
06  first full pass, tree        9df4951      clock tree     -29.0    -76       +9.9   -         -         -
06  first full pass, routed      9df4951      GDS            -17.6    -141      -7.5   0         118 deck  24,793 (core 50,407)
07  first sign-off, tree         b20ddad      clock tree     -47.2    -294      +9.8   -         -         -
07  first sign-off, routed base  b20ddad      GDS            -37.4    -269      -3.9   0         0 deck    24,744 (core 50,407)
08  sign-off, tree               b20ddad      clock tree     -47.2    -294      +9.8   -         -         -
08  sign-off, global route       b20ddad      global route   -0.5     -1        +9.5   0         -         -
08  sign-off, ECO database       b20ddad      GDS            -5.1     -5        +1.6   0         0 deck    10,737 cells only
09  port paths, placement        964ea4b      global place   -        -         -      -         -         -
10  mutants, activity checks     964ea4b      bench          -        -         -      -         -         -
13  closure, tree                964ea4b      clock tree     -0.6     -1        +9.2   -         -         -
13  closure, global route        964ea4b      global route   +15.4    0         +10.0  0         -         -
13  closure, routed base         964ea4b      GDS            +9.2     0         +0.8   0         -         -
13  closure, ECO routed again    964ea4b      GDS            -2.3     -6        +4.5   0         -         -
13  closure, final database      964ea4b      GDS            +8.9     0         +4.5   0         0 deck    10,757 cells only
14  empty build, global route    964ea4b      global route   +15.4    0         +4.0   0         -         -
14  empty build, routed base     964ea4b      GDS            +10.1    0         +1.1   0         -         -
14  empty build, final           964ea4b      GDS            +7.7     0         +10.8  0         0 deck    11,056 cells only
15  release, global route        964ea4b      global route   +15.4    0         +1.9   0         -         -
15  release, routed base         964ea4b      GDS            +10.1    0         -1.4   0         -         -
15  release, final               964ea4b      GDS            +7.7     0         +10.8  0         0 deck    11,056 cells only
16  1.0 rebuilt, final           964ea4b      GDS            +7.7     0         +10.8  0         0 deck    11,056 cells only
16  1.1 ECO, whole block routed  3d9a427      GDS            -7.5     -34       +13.4  0         -         -
16  1.1 ECO, threshold swap      3d9a427      GDS            +11.1    0         +13.4  0         0 deck    11,076 cells only
17  1.1 release, 1.0 final       964ea4b      GDS            +7.7     0         +10.8  0         0 deck    11,056 cells only
17  1.1 release, 1.1 final       3d9a427      GDS            +11.1    0         +13.4  0         0 deck    11,076 cells only
18  power split of release 1.1   67ce3f1      sign-off data  +11.1    0         +13.4  -         -         -
19  gated SRAM clocks, route     0819e65      GDS            -19.3    -70       +9.5   0         0         -
19  gated SRAM clocks, ECO 30 ps 0819e65      GDS            +1.9     0         +13.3  0         0 deck    11,104 cells only
20  1.2 release, global route    9413ad5      global route   +15.2    0         +17.4  0         -         -
20  1.2 release, routed          9413ad5      GDS            +2.9     0         +5.3   0         0         -
20  1.2 release, final           9413ad5      GDS            +6.5     0         +8.5   0         0 deck    11,010 cells only
21  mended RTL, tree             4e86428      clock tree     -100.7   -1,470    +4.4   -         -         -
21  mended RTL, global route     4e86428      global route   -118.8   -18,374   -      -         -         stopped
22  ungated delay line, tree     1b05b25      clock tree     -47.6    -364      +8.8   -         -         -
22  ungated delay line, GRT      1b05b25      global route   +11.1    -         -42.6  -         -         stopped
23  operands gated, tree         2d2b620      clock tree     -0.4     -1        +8.8   -         -         -
23  operands gated, GRT          2d2b620      global route   +15.3    0         +17.7  0         -         -
23  operands gated, routed       2d2b620      routed         -12.5    -182      +9.8   -         0         -
23  operands gated, ECO          2d2b620      ECO            +22.9    0         +11.1  -         0         -
23  operands gated, first final  2d2b620      GDS            +22.9    0         +11.1  0         0 deck    12,078 cells only
23  1.3, RVT swap, final         2d2b620      GDS            +22.7    0         +14.2  0         0 deck    12,078 cells only
=== ============================ ============ ============== ======== ========= ====== ========= ========= ================

Records: ``01-first-synthesis.rst``, ``02-mutants.rst``,
``03-first-placement.rst``, ``04-own-checks.rst``, ``05-before-routing.rst``,
``06-first-full-pass.rst``, ``07-first-signoff-run.rst``,
``08-signoff-after-eco.rst``, ``09-reset-to-sram.rst``,
``10-mutant-survivors.rst``, ``11-scan-enable-tree.rst``,
``12-route-correlation.rst``, ``13-closure-signoff.rst``,
``14-empty-build-signoff.rst``, ``15-release.rst``, ``16-access-bound-eco.rst``,
``17-release-1.1.rst``, ``18-power-analysis.rst``, ``19-gated-sram-clocks.rst``,
``20-release-1.2.rst``, ``21-rtl-mends.rst``, ``22-ungated-delay-line.rst``, ``23-operands-on-gated-clock.rst``. Records 11 and 12
describe changes whose results are run 13's. The commit of a row is its RTL's;
run 07 ran the flow of commit 199be6e, run 08 that of commit 9a79c2a, and run
13 the flows of commits b115ef8 to 465d4ac, as its record gives; run 14 ran the
flow of commit 1329c53 and run 15, the release run, that of commit 17ef35c,
each from an empty build. Run 16 rebuilt release 1.0 with the flow of
commit 2f67fd1 and made release 1.1, whose RTL is 964ea4b with the patch of
commit 3d9a427, with the flow of commit ff91a64 (``16-access-bound-eco.rst``);
the hold of its ECO row is the ECO's own figure at FF. Run 17, the release
run of release 1.1, ran the flow of commit 2b53787 from an empty build and
repeated run 16's figures. The hold of run 15's global route and routed base
rows is the flow's own figure, the worst over both corners (at
``core_rst_n_q``), where run 14's is
the FF figure of ``make rc-compare``. The DRC count of run 06 is the kit deck's, on
113 of 561 windows, beyond the rules that stock blocks break; the router's
own check found none.
Run 18 split run 17's sign-off power and made no layout. Run 19 ran the flow
of commit 7b4b977 (RTL 0819e65) stage by stage, with the ECO again at
commit 6784243; its last row is sign-off's figures on the final database.
Run 20, the release run of release 1.2, ran the flow of commit d59409b
(RTL 9413ad5) from an empty build; its global route and routed rows give
the flow's own hold, the worst over both corners, and its final row is
sign-off's figures (``SIGNOFF FAIL`` on ``clocks`` alone).
Run 21 ran the flow of commit 4e86428 from an empty build and was stopped in
the global route stage, whose setup repair made no progress; its rows are the
flow's own figures. Run 22 ran the flow of commit 1b05b25 and was stopped in
the global route stage's hold repair; its global route row gives setup after
useful skew and hold before that repair. Run 23 ran the flow of commit 2d2b620
from an empty build to the routed database, whose rows are the flow's own
figures; its ECO was resumed at ff56b31, and the final rows are sign-off's:
the first at ff56b31, the RVT swap's at 883de24 (trim and views) and 0d1fab8
(sign-off).
