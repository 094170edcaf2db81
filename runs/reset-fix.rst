Register port reset fix: layouts R11, E3 and D5
===============================================

Cause
-----

Both resets are asserted asynchronously, so a reset synchronizer's output can
fall inside the setup and hold window of a clock edge. In the register port
of release 2.1 two such outputs fed the data of several ``reg_clk`` flops
that must agree:

* ``reg_reset_n`` took part in the enable of the 45 unreset access fields
  and cleared the request flop. At the edge that forwards a write, the fields
  and the request could resolve apart, and the core could write an address
  or data that the host never sent.
* The core reset's view in ``reg_clk`` decided the request flop, the port's
  state and the answer flops at the same edge. The request could stay high
  after the error answer, and the core then waited for it to fall for ever.

A zero-delay simulation resolves every flop alike. The new four-state test
(``make check-port-reset``, ``tests/port_reset_tb.sv``) replaces the two
synchronizers with models that turn a reset falling within 100 ps ahead of an
edge into an unknown at that edge, and settle an unknown at a synchronizer to
0 or 1. On the port of release 2.1 (``tests/cases/cli_regs_unmended.sv``) it
fails in scenario a:

::

  FAIL (a: write SCHED[0][0], reg_rst_n 0.005 ns before the forwarding edge,
  after a core reset) at 1354.137 ns: MASK_STAGE3 reads 20b81caa with no
  access to it, expected 00000000

The simulator takes an unknown reset condition as false, so the split of the
second case is not reproduced. Its two halves are shown by the bad cases
instead: the port with the core reset merely delayed through two flops serves
a write after a short core reset and fails it, and the mended port without
its fail of a forwarded access serves no request after a core reset.

Fix
---

* RTL (f5cf196, aea7510). The fields load on the forward alone. The port sees
  the core reset through two more flops. The core holds a reset flag from its
  reset until the port has failed any request that it forwarded and has seen
  the flag fall, and serves nothing meanwhile. The core's acknowledge and
  read data keep no core reset, so an access finished by the edge where the
  reset arrives is answered with its data. A request after the release of
  ``rst_n`` is now taken from the fourth ``reg_clk`` edge (the second before).
  The locked bench's start-up therefore takes 30 ns more, and the derivative's
  shift power window moved to 7,258 ns to keep cycles 1,400 to 2,400.
* Stitch (aea7510). The view of the core reset is a ``sync_2ff`` on a reset
  synchronizer's output, not on another clock, so the stitch did not take its
  first flop as a synchronizer stage, and the chain definitions refused the
  first build:

  ::

    chain definitions: chain 0: synchronizer stage u_regs.u_core_up_sync.meta$_DFF_P_
    is followed by g_lane[0].u_lane.low_s8[28]$_DFF_P_

  The first flop of every ``sync_2ff`` is now followed by its second stage.
* Post-route ECO. D5's routed layout missed setup at SS by 3.1 ps on two
  endpoints, and the old ECO, which repaired hold alone, left 2.7 ps on
  three. The ECO now repairs setup first where its own timing shows a miss,
  by sizes and thresholds alone with 5 ps in hand. Its timing after the
  design repair also showed 4 endpoints on R11 that the routed report did
  not, so R11 took a few resized cells too.

Runs
----

Both designs were built in the development checkout with ``THREADS=8
ROUTE_THREADS=8``: ``make final eco-final`` and ``make r8-final`` side by
side, then ``make signoff SIGNOFF_RUN_FLAGS=--record`` (S18 on E3) and ``make
signoff-r8 SIGNOFF_RUN_FLAGS=--record`` (S19 on D5), ``make views`` for both,
``make release-manifest`` (``manifest-2.2.csv``) and ``make power-breakdown
E3_RUN=S18 D5_RUN=S19``. R11 is the base layout that ``make final`` builds
from the mended RTL, E3 the margin ECO on it, and D5 the derivative.

::

  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 28 passed; open: gatesim; not
  applicable: antenna, rebuilt, levels, faults, record

  SIGNOFF OPEN gorzowa_cli_r8 (not signed off): 27 passed; open: gatesim; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

The gate simulation failed on its ``tool:`` row as before (``scan_out is
421b in functional mode`` on E3). ``make signoff-r8`` ended with exit 2 on its
listed miss, the bench's shift run from X on D5's netlist, and on nothing
else.

.. list-table::
   :header-rows: 1

   * - Figure
     - E2 (S16)
     - E3 (S18)
     - D4 (S17)
     - D5 (S19)
   * - Cells, synthesized
     - 57,842
     - 57,085
     - 80,267
     - 79,045
   * - Standard cell area, routed
     - 10,612 um2
     - 10,684 um2
     - 15,094 um2
     - 14,929 um2
   * - Slack
     - 81 of 81
     - 81 of 81
     - 81 of 81
     - 81 of 81
   * - Closest hold, FF
     - 9.1 ps (shift)
     - 7.4 ps (clock gate), 9.7 ps (flop, shift)
     - 8.6 ps (shift)
     - 10.0 ps (shift)
   * - Port skew, func at SS (goal 40 ps)
     - 28.1 ps
     - 36.3 ps
     - 23.9 ps
     - 27.5 ps
   * - Drop at full rate, VDD / VSS (goal 2.2%)
     - 2.10% / 2.08%
     - 2.02% / 2.08%
     - 1.42% / 1.45%
     - 1.42% / 1.50%
   * - Power at full rate, judged
     - 88.73 mW
     - 89.89 mW
     - 93.79 mW
     - 93.07 mW
   * - Shift power and drop, VDD / VSS
     - 20.99 mW, 0.38% / 0.37%
     - 21.52 mW, 0.41% / 0.38%
     - 25.70 mW, 0.26% / 0.29%
     - 24.95 mW, 0.25% / 0.31%
   * - Closest stagger gap, SS / FF (goal 620 ps)
     - 682.0 / 665.2 ps
     - 671.6 / 652.0 ps
     - 670.8 / 644.9 ps
     - 671.0 / 699.9 ps
   * - SLVT share, hold cells
     - 10.3%, 3.96%
     - 14.8%, 3.86%
     - 14.1%, 4.45%
     - 8.2%, 4.47%
   * - Chains, groups
     - 905 to 926, 24.4 to 25.3%
     - 906 to 926, 24.4 to 25.3%
     - 1,305 to 1,314, 24.0 to 26.2%
     - 1,305 to 1,314, 24.0 to 26.2%
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 19 of 20
     - 30 of 30 / 18 of 20

S18's frozen check against R11 passed: 5 cells added, 1 removed, 26 resized,
16 moved, 55 nets rerouted, and no port, pin, pin order, outline or logic
changed. The derivative's new control survivor is the test enable of a mask
buffer's clock gate stuck at 0 (``rtl/clock_gate.sv``), which shows only in
shift. The port reset test passes on the mended RTL for seeds 1 to 6 (90 cases
each, 68 reset races, 24 unknowns settled), and its three bad cases fail with
their expected lines. eqcheck found the synthesized, stitched, R11 and E3
netlists of gorzowa_cli and the three netlists of D5 equal to the RTL.

Rebuild from a clean checkout
-----------------------------

A clean clone of commit 0834b43, with an empty ``build/``, ran ``make final
eco-final`` and ``make r8-final`` side by side, then ``make views`` for both
designs and ``make check-manifest`` for each. R11's, E3's and D5's DEF,
netlist and parasitics equalled the development build's byte for byte, and
every view matched ``manifest-2.2.csv``:

::

  manifest: 11 views of gorzowa_cli equal to runs/manifest-2.2.csv (11 listed)
  manifest: 11 views of gorzowa_cli_r8 equal to runs/manifest-2.2.csv (11 listed)

The sign-off runs were not repeated on that build, since its layouts are the
ones that S18 and S19 judged.

What failed or was not checked
------------------------------

* The first build of both designs stopped in ``make signoff`` on the chain
  definitions (above). After the stitch fix both flows ran again from the
  stitch.
* The ECO's setup step changed R11 after ``make signoff`` had started its own
  checks on the first R11. That run was stopped and run again in full on the
  final R11 and E3, which are the layouts above.
* The gate simulation's ``tool:`` row stays open on both designs, and the
  derivative's shift run from X stays a listed miss.
* The deck's DRC sample of the new layouts, 244 of E3's windows and 296 of
  D5's over eight runs each, is smaller than that of E2 and D4: see
  ``drc-coverage.rst``.
* A core reset at the ``clk`` edge of a mask commit's RAM write could fail a
  commit whose words were written, because the mask unit's done flag then
  fell with the reset. The mask unit was outside the register port and was
  not changed here. It is mended in ``commit-reset-fix.rst``.
