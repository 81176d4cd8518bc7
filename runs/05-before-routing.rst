Sign-off checks before routing
==============================

The checks of ``signoff`` that need no routed database were run on the placed
database of the RTL of commit 7c53b7b (``-D final=3_place``).

============ ========== =================================================
Check        Result     Notes
============ ========== =================================================
size         pass       75,960 cells in the synthesized netlist
structure    pass       after two ``[[allow]]`` entries, below
crossings    pass       ``core_clk`` and ``ctl_clk`` declared related
gatesim      pass       16 of 16 runs, synthesized and placed netlists,
                        from random starts and from all ones
============ ========== =================================================

The first structure run listed two constant outputs (``axi_bresp[0]``,
``axi_rresp[0]``) and eight unread inputs (the two low bits of each AXI
address and ``axi_wstrb``). The interface document specifies both: the port
answers only OKAY or SLVERR, and only aligned whole-word accesses exist. They
are listed under ``[[allow]]`` with that reason.

The timing checks (sdc, constrained, exceptions) stop without a routed
database, since they extract parasitics first; ``signoff --early`` covers the
constraints in CI until then.
