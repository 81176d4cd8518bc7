Reset port to coefficient SRAM
==============================

Run 08's one setup miss at sign-off was a path from a block port to a macro
pin through logic alone. This record covers its cause, the RTL change after
freeze that removes it, and the bench cases that pin the new reset rule.

Cause
-----

Sign-off's slack check on run 08's ECO database::

    setup -5.1 ps func SS, 1 endpoint
    rst_n -> ... -> hold22897 -> hold24578 -> hold24809 -> u_coefficient_0.u_macro/addr_in[2]

The canceller made a coefficient write only if the core reset had not started
at the write's edge, and it read that from the reset port:
``access_write_now = (access_state == ACCESS_WRITE) & rst_n_q & port_rst_n``.
The term drove the SRAM's write enable and, through the address mux, its
address. The path had half a core period of input delay, a wire across the
die from the north-centre pin to the coefficient pair, and three hold buffers
that the SRAM's 50 ps hold at zero input delay needs.

Fix
---

The write in its SRAM cycle is now made whenever the registered reset is high,
also at the first edge of a core reset (commit 964ea4b). The canceller then
raises its acknowledge as for any write and keeps it, through the reset, until
the request falls. The control port no longer abandons a waiting access on the
reset port while the canceller reports a write in its SRAM cycle
(``coef_writing``, a decode of the access state register), so it waits for
that acknowledge and answers OKAY. The interface document (Control port,
Coefficients) gives the rule with its cycles: with the coefficients free, a
write is made in core cycle 4 after it is presented and a read takes its data
in cycle 3, so a core reset from then on finds the access made.

Paths from ports
----------------

``make port-paths`` traces every data input to the SRAMs' inputs and to the
outputs, with unconstrained paths, in func and in shift, and fails on any. It
runs in ``ci-flow`` on the placed database.

====================================== ============== ============== ==============
Database                               Mode           Port to macro  Port to port
====================================== ============== ============== ==============
Run 08, placed (RTL b20ddad)           func           20             0
Run 08, placed (RTL b20ddad)           shift          20             0
Run 13, placed (RTL 964ea4b)           func           0              0
Run 13, placed (RTL 964ea4b)           shift          0              0
====================================== ============== ============== ==============

On run 08 the check fails, as it must, with ``rst_n`` to the eight address
pins, the enable and the write enable of both coefficient SRAMs::

    port-paths: func, port to macro: rst_n to u_coefficient_0.u_macro/addr_in[0]
    ...
    port-paths: func, 20 paths from 187 input ports to the macros
    port-paths: FAIL 40 paths from a port to a macro pin or a port

Bench
-----

The ``resetaccess`` case runs in ``make bench``. At W = 4 it runs about 695,000
cycles with 37 cancelled bursts while passing bursts run into each reset:

* a core reset whose first low cycle sweeps from -1 to +12 core cycles around
  a coefficient write and a read presented to an idle port. Writes answer
  SLVERR and leave the SRAM unchanged up to cycle 3, and OKAY with the SRAM
  changed from cycle 4. Reads answer SLVERR up to cycle 2 and OKAY with the
  right data from cycle 3. Each trial is followed by a read-back and by a
  check of the next burst's output.
* a control reset at offsets 2 to 16 over the same accesses. An access that
  the control reset abandons gets no response, every write reaches the SRAM,
  and no read changes anything.
* a coefficient read, a coefficient write and a ``CONTROL`` access presented
  in the first cycle after a core reset ends and after a control reset ends.
  All answer OKAY.

The model (``model/gen_cases.py``) decides each outcome by the interface
document's rule. On a copy of the RTL with the old rule, the case fails with
30 errors, the first being
``access 2060 (read 0x8508) returned 0xfa1de930, expected 0x363e5de6``: the
read-back after the cycle-4 write shows that the write was never made.

The canceller and control port unit benches (``make unit``) follow the new
rule. The four-state reset check passes on the new netlist (``reset xcheck:
done, 0 unknown samples of control outputs, 0 access failures``).

What stays open
---------------

The interface document says that a coefficient write abandoned by a control
reset while it waits for a burst still reaches the SRAM. The model applies
the same rule to a write that a control reset cuts before the core has taken
it, and the run agrees (writes cut two cycles after they were presented
reached the SRAM), but the document does not state that case. The bench does
not check a response still showing at the first edge of a control reset.
