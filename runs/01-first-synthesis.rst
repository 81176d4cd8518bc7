First synthesis at both engine widths
=====================================

The first full synthesis counts the block at ``ENGINE_WIDTH`` 4 and 8, to
choose the delivered width. Both runs use the flow's synthesis settings
(``flow/config.mk``: slow corner, LVT then SLVT, no adder map, ``-noabc``
with the speed script) at the RTL of commit 33edac8. The W = 8 run is the same
flow with ``VERILOG_DEFINES="-D ECHO_ENGINE_WIDTH=8"`` in ``build/flow-w8``.

========================= ============ ============ ==========
Figure                    W = 4        W = 8        Plan
========================= ============ ============ ==========
Cells (``synth_stat``)    72,323       107,119      50,000
Flip-flops                7,897        11,863
Buffers                   5,318        8,146
Cell area, um2            8,839        13,420       6,300
Area with macros, um2     22,884       27,465
========================= ============ ============ ==========

Lines from ``synth_stat.txt``::

    W = 4:    72323 2.29E+04 cells
              Chip area for module '\echo_canceller': 22883.646900
    W = 8:   107119 2.75E+04 cells
              Chip area for module '\echo_canceller': 27464.901600

W = 4 is the nearer to the planned 50,000 cells and is the default. Neither
width comes near the plan: at W = 4 the block is 45% over it. The unit
syntheses show where. The transform engine takes about 39,000 cells against
25,000 planned, of which the three 18 x 16 complex twiddle multipliers take
13,000 and the row permutation 8,000, and the canceller with the updater takes
about 22,800 against 17,000, mostly sixteen byte-half multipliers and the
eight-entry estimate queue. The plan's estimates left out the pipeline
registers that 977 ps at SS needs around every multiplier. The function is
neither padded nor cut, so the corrected planned size is about 72,000 cells at
W = 4, and the floorplan is sized from this synthesis.
