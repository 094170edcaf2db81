Mask commit reset fix: layouts R12, E4 and D6
=============================================

Cause
-----

A mask commit wrote the mask RAM, which has no reset, at the ``clk`` edge
where the mask unit's ``commit_now`` was high, and the register core took
the commit's acknowledge only from the mask unit's done flag, which had a
reset. The register core and the mask unit each reset from their own
registered copy of the core reset (``rtl/gorzowa_cli.sv``). When ``rst_n``
fell so that a copy took it at the edge of the write, the RAM held the new
word while the done flag stayed low or the core had already left its commit
state, and the port answered the commit with ``reg_err``. The engine then
used the written word. Since the core reset falls asynchronously, the two
copies can also take it one edge apart, so gating the write with the mask
unit's own copy still fails when the core's copy falls first.

The new four-state test (``make check-commit-reset``,
``tests/commit_reset_tb.sv``) cuts a commit with ``rst_n`` inside the 100 ps
race window of each ``clk`` edge from the one where the core takes the
request to the one after its acknowledge, and lets each reset copy settle to
0 or 1 on its own. On the block from before the fix it fails:

::

  FAIL (word 16, short rst_n 0.010 ns before commit edge 0, copies apart
  (mask unit first)) at 1634.137 ns: commit of word 16 answered with
  reg_err, but the word was written

and with the write gated by the mask unit's own copy:

::

  FAIL (word 36, short rst_n 0.010 ns before commit edge 1, copies apart
  (register core first)) at 9374.137 ns: commit of word 36 answered with
  reg_err, but the word was written

Fix
---

* RTL (2dc3a76). The register core's commit request is ANDed with its own
  reset copy, so the RAM is written at an edge only when that edge leaves the
  core in its commit state. The done flag follows the write with no reset,
  and ``core_ack``, which has no reset either, takes it at the next edge. A
  commit is answered normally exactly when its word is written. The eight
  reset copies are instances of ``rtl/reset_copy.sv``, the same flop as
  before, so that the test can model each one.
* Test (f653085, c3e8382). ``make check-commit-reset`` runs 8 seeds of 61
  cases. Each seed has 50 races, in which the copies took the reset at the
  same edge 20 to 30 times, the register core's first 9 to 19 times and the
  mask unit's first 9 to 21 times, and 39 to 42 commits were written and 18
  to 21 kept. ``make check-commit-reset-bad`` fails on both blocks above, and
  the second fails only where the copies resolved apart.
* Stagger check (9bbb4e4). The placer's repair put two buffers on the
  stagger's mode select in R12, and the check took the select's inverter for
  a group root: ``cannot tell the group of stagger output
  u_clock_stagger._045_/Y``. A cell whose every load is in the stagger now
  belongs to it.
* Post-route ECO (4c39636). R12 first came out of routing with the G2 to G3
  gap at 597.2 ps at FF (limit 600). The ECO stage now puts the line's
  smallest delay cell at the end of the G3 delay line until its own timing
  reads 605 ps, and holds G3 to the next G0 at 620 ps at SS. One cell brought
  the stagger check to 609.0 ps at FF and 632.6 ps at SS. Two earlier tries
  failed: the line's own HB4 cell took 91 ps at SS, and a BUFx2 hid the line
  from the margin ECO, which then found no line cells to make LVT and
  stopped at 502.5 ps at SS. The BUFx2, placed after the setup repair, also
  left shift setup at SS 6.0 ps short on 32 endpoints. Placed before the
  repair, the HB1xp67 cell leaves none.
* Capture clocks test (18fb8d0, afa3d1c). S20 drew a new mutant that the
  bench leaves alive, the clock stagger's ``scan_en`` stuck at 1. ``make
  check-capture-clocks`` checks that the four groups rise with ``clk`` in
  func and capture and come staggered in shift, and fails on that mutant
  (``FAIL capture: G2 rises on the falling edge of clk at 116.152 ns``).

Runs
----

Both designs were built in the development checkout with ``THREADS=8
ROUTE_THREADS=8``: ``make final eco-final`` and ``make r8-final`` side by
side, then ``make signoff SIGNOFF_RUN_FLAGS=--record`` (S20 on E4) and ``make
signoff-r8 SIGNOFF_RUN_FLAGS=--record`` (S21 on D6), ``make views`` for both,
``make release-manifest`` (``manifest-2.3.csv``) and ``make power-breakdown
E4_RUN=S20 D6_RUN=S21``. R12 is the base layout that ``make final`` builds,
E4 the margin ECO on it, and D6 the derivative. The post-route ECO added one
G3 line cell on R12 and none on D6, whose gap was 669.2 ps at FF.

::

  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 28 passed; open: gatesim; not
  applicable: antenna, rebuilt, levels, faults, record

  SIGNOFF OPEN gorzowa_cli_r8 (not signed off): 27 passed; open: gatesim; not
  applicable: frozen, antenna, rebuilt, levels, faults, record

The deck's DRC sample ran on S20 and S21 and with seeds 2 to 6 on each
layout, every run passing with 0 violations: 228 of E4's 408 windows and 254
of D6's 494, D6's seed 6 left out of the count (``drc-coverage.rst``).

The gate simulation failed on its ``tool:`` row as before (``scan_out is
4218 in functional mode`` on E4, ``da78`` on D6). ``make signoff-r8`` ended
with exit 2 on its listed miss, the bench's shift run from X on D6's netlist,
and on nothing else.

.. list-table::
   :header-rows: 1

   * - Figure
     - E3 (S18)
     - E4 (S20)
     - D5 (S19)
     - D6 (S21)
   * - Cells, synthesized
     - 57,085
     - 57,038
     - 79,045
     - 79,791
   * - Standard cell area, routed
     - 10,684 um2
     - 10,570 um2
     - 14,929 um2
     - 15,069 um2
   * - Slack
     - 81 of 81
     - 81 of 81
     - 81 of 81
     - 81 of 81
   * - Closest hold
     - 7.4 ps (clock gate, FF)
     - 10.1 ps (flop, shift, FF)
     - 10.0 ps (shift, FF)
     - 4.2 ps (func, SS)
   * - Output setup in shift, SS
     - 134.3 ps
     - 67.0 ps
     - 18.4 ps
     - 15.3 ps
   * - Port skew, func at SS (goal 40 ps)
     - 36.3 ps
     - 32.0 ps
     - 27.5 ps
     - 41.0 ps
   * - Drop at full rate, VDD / VSS (goal 2.2%)
     - 2.02% / 2.08%
     - 2.02% / 2.08%
     - 1.42% / 1.50%
     - 1.40% / 1.54%
   * - Power at full rate, judged
     - 89.89 mW
     - 89.50 mW
     - 93.07 mW
     - 93.55 mW
   * - Shift power and drop, VDD / VSS
     - 21.52 mW, 0.41% / 0.38%
     - 21.19 mW, 0.41% / 0.40%
     - 24.95 mW, 0.25% / 0.31%
     - 25.07 mW, 0.25% / 0.31%
   * - Closest stagger gap, SS / FF (goal 620 ps)
     - 671.6 / 652.0 ps
     - 687.7 / 674.1 ps
     - 671.0 / 699.9 ps
     - 691.9 / 674.9 ps
   * - SLVT share, hold cells
     - 14.8%, 3.86%
     - 13.7%, 3.95%
     - 8.2%, 4.47%
     - 7.9%, 4.50%
   * - Chains, groups
     - 906 to 926, 24.4 to 25.3%
     - 905 to 926, 24.4 to 25.3%
     - 1,305 to 1,314, 24.0 to 26.2%
     - 1,306 to 1,314, 24.0 to 26.2%
   * - Mutants caught, all / control
     - 30 of 30 / 19 of 20
     - 29 of 30 / 19 of 20
     - 30 of 30 / 18 of 20
     - 29 of 30 / 18 of 20

S20's frozen check against R12 passed: 6 cells added, 0 removed, 31 resized,
20 moved, 62 nets rerouted, and no port, pin, pin order, outline or logic
changed. The new survivor in both designs is the stagger's ``scan_en`` stuck
at 1, caught by ``make check-capture-clocks``. eqcheck found the synthesized,
stitched, R12 and E4 netlists of gorzowa_cli and the three netlists of D6
equal to the RTL. ``make check-port-reset`` still passes on the mended RTL
(6 seeds of 90 cases). The views sessions' own timing, read from the
constraints without the input driving cell, shows no failing setup or hold
on E4 (E3 had shown hold 0.8 ps short at FF), and hold 2.5 ps short at one
endpoint of D6 at SS, where S21 passes every hold check. That endpoint was
not examined.

Rebuild at a different thread count
-----------------------------------

A ``make views`` given ``THREADS=4`` rebuilt the base flow from the
floorplan, since the thread count is part of every stage's inputs, and was
stopped in the ECO stage before it wrote R12's final files. ``make final
eco-final`` with ``THREADS=8 ROUTE_THREADS=8`` then rebuilt every stage from
the floorplan, and R12's and E4's DEF, netlist, parasitics, database and
GDS came out byte for byte equal to those that S20 judged.

What failed or was not checked
------------------------------

* The first build of R12 stopped in ``make signoff`` on the stagger check's
  group roots. With the check mended, it found the G2 to G3 gap at FF short
  (above). Two ECO trials failed before the one that stands.
* The gate simulation's ``tool:`` row stays open on both designs, and the
  derivative's shift run from X stays a listed miss.
* D6's port skew misses the 40 ps goal by 1.0 ps, within the limit. Its
  closest hold, 4.2 ps in func at SS into the estimate word gate's latch, and
  its output setup in shift, 15.3 ps, are thin.
* The commit test does not simulate a commit held by a symbol or BIST when
  the reset arrives, and the reset copies' settling time has no MTBF figure.
* The layouts were not rebuilt from a clean checkout. ``.ci/run`` on a clean
  clone of a561ba1, with an empty ``HOME`` and only ``PATH`` and
  ``PYTHON_EXE`` set, passed in 815 s, the commit reset and capture clocks
  tests and their bad cases included.
