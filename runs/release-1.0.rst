Release 1.0
===========

Release 1.0 is commit 21ef1af on main, built from a clean checkout with an
empty ``build/`` on this machine:

::

  git clone <main> && git checkout 21ef1af
  make signoff SIGNOFF_RUN_FLAGS=--record THREADS=8 ROUTE_THREADS=8
  make views
  signoff run signoff/gorzowa_cli.toml --release --out build/signoff/release-1.0

``make signoff`` ran synthesis, every flow stage to the GDS and the ECO, the
project's own checks, the whole sign-off run S7 with ``--record``, the shift
workload's power and IR (``-D power=shift --only power,ir``) and the IR maps
of both workloads. It ended with exit 0 after 6,125 s (1 h 42 min), of which
S7 took about 50 minutes. ``make views`` then took 62 s and wrote the hand-off
views into ``build/views``.

Verdicts
--------

S7, the whole run:

::

  SIGNOFF OPEN gorzowa_cli (not signed off): 26 passed; open: gatesim; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The release bars, on the same build:

::

  SIGNOFF FAIL gorzowa_cli (not signed off): 27 passed; failed: gatesim; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults
  fail final/test=shift_power,period_ns=5: fails from seed1, seed2, seed3,
  ones: BENCH FAIL, after: ERROR 10242.55 ns: scan_out is 1218 in functional
  mode

The release run took 2,633 s and failed on the one row that stands open in
``signoff/pending``, the ``tool:`` row of the gate simulation: the release bars
allow no open item, that row included. Its record check compared the run's
figures with those that S7 wrote to ``runs/signoff.csv``, and all 19 matched.
Every other check passed as in S7.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 57,856 cells (57,842 as sign-off counts them),
       14,642 registers, SLVT 5.5%
   * - Outline
     - Die 235.116 x 167.94 um (1.4:1, 39,485 um2), core 232.956 x
       165.78 um, 51.93% at the floorplan
   * - Placement
     - 21,549 um2 placed (55.8%), setup -82.4 ps with ideal clocks
   * - Routing
     - No overflow, 0 router violations after detailed routing and after
       the ECO, 493,909 um of wire
   * - Flow timing after the ECO
     - 0 failing endpoints, setup and hold, in func, capture and shift at
       SS and FF
   * - Cell area, hold buffers
     - 10,611 um2 of standard cells; 5,165 hold buffers, 3.96%
   * - SLVT share after routing
     - 10.31%
   * - Chains
     - 905 to 926 flops (2.3%), groups 24.4 to 25.3%
   * - Stagger
     - Closest gap 646.3 ps at SS, 601.6 ps at FF
   * - Slack in S7
     - 81 of 81 items pass; closest: 0 ps into a transparent latch, 17.5 ps
       output setup in shift at SS, 9.3 ps hold in shift at FF
   * - Port skew in S7
     - Func 44.35 ps of 44.44 at SS; shift at most 43.8 ps of 250
   * - Power and IR, full rate
     - 88.7 mW; VDD 2.34%, VSS 2.08% (limit 2.4%)
   * - Power and IR, shift
     - 21.0 mW; VDD 0.42%, VSS 0.37%
   * - Bench
     - 3,276 cycles a symbol, totals latency 10 cycles, twelve runs in 21 s
   * - Coverage and mutants
     - 99.8% lines, 99.1% branches; mutants 100% (30 of 30) and 95% of
       control (19 of 20)
   * - Own checks
     - Floorplan and chains, stagger at SS and FF and its bad case, SLVT
       share and its bad case, hold buffer share bad case, IR map bad case,
       shift power run on the routed netlist and its bad case, snap_held,
       scan shift through every chain with reg_clk 1 ns early and late, the
       four-state reset check on the synthesized and stitched netlists and
       its bad cases, BIST on the synthesized, stitched and routed netlists
       and its bad case: all as expected
   * - Views
     - LEF with 545 pins and 1,225 free M7 tracks, Liberty at SS and FF,
       GDS, netlist, SPEF, the three mode SDCs and the chain definitions
       (16 chains, 14,583 flops, 12 lockup latches)

Every figure in the README's results table was compared with this build and
S7, and the table now gives these.

CI
--

A clean clone of commit 5f11457, the release with CI's early sign-off moved
to the stitched DEF, ran ``.ci/run`` with an empty ``HOME`` and ended with
exit 0 after 13 min 15 s: the flow through placement and stitching, the
floorplan and stagger checks with their bad cases, ``signoff run --early``
(placement, constrained, exceptions and sdc passed), the equivalence of the
stitched netlist (EQUIVALENT) and ``signoff run --only
lock,design,bench,mutants,coverage`` (4 passed, lock not applicable in a clone
without the locked copy beside it). The release commit 21ef1af itself failed
that early run's exception check (the stagger groups' clocks reach only open
scan inputs before stitching), which is what 5f11457 changed.

Not run or not checked
----------------------

* The lock check reads ``not applicable`` in a checkout that has no copy of
  the locked limits beside it. In the project's own checkout and in CI
  ``signoff run --only lock`` compares them.
* The probe of the gate simulation's ``scan_out`` (the ``tool:`` row) was
  made on this build from a copy of the command's own simulation, outside the
  release run (``signoff-third.rst``).
* No ATPG tool has read the chain definitions, and the Liberty views were not
  read by a chip-level run.
* The shift charge figures (``make shift-charge``) were made on this build's
  routed netlist and extraction from the project's checkout, since the target
  is not part of ``make signoff``.
* The equivalence proofs of the stitched and routed netlists against the RTL
  (``make equivalence``, then under another name) were run on this build from
  the project's checkout;
  sign-off's own equiv check passed in S7.
