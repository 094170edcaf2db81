Release 2.0
===========

Release 2.0 is commit 917e0e9 on main. It hands off gorzowa_cli as in
release 1.1 (layout E2) and the derivative gorzowa_cli_r8 (layout D4). Both
were built from a clean checkout with an empty ``build/`` on this machine:

::

  git clone <main> && git checkout 917e0e9
  make final eco-final THREADS=8 ROUTE_THREADS=8     # side by side with
  make r8-final THREADS=8 ROUTE_THREADS=8
  make signoff SIGNOFF_RUN_FLAGS=--record THREADS=8 ROUTE_THREADS=8
  make views THREADS=8 ROUTE_THREADS=8
  make VARIANT=r8 views THREADS=8 ROUTE_THREADS=8
  make signoff-r8 SIGNOFF_RUN_FLAGS=--record THREADS=8 ROUTE_THREADS=8
  signoff run signoff/gorzowa_cli_r8.toml --release --out build/signoff/release-2.0

The two flows ran side by side from synthesis to the GDS and pictures in
985 s (gorzowa_cli, R10 and the margin ECO E2) and 954 s (D4). ``make
signoff`` then found every stage current and ran the own checks of R10 and
E2, the whole sign-off run S14 on E2 with ``--record``, the shift workload's
power and IR and the IR maps, to exit 0 in 3,056 s. ``make signoff-r8`` ran
the derivative's own checks, the whole sign-off run S15 on D4 with
``--record``, its shift workload and IR maps in 4,685 s. It ended with exit 2
by design, since its own checks include the listed miss (see below), and the
target fails after the sign-off runs when a check has failed. ``make views``
took 25 s for E2 and 30 s for D4.

Rebuilt layouts
---------------

The final DEF, netlist and SPEF of R10, E2 and D4 equal those of the clean
build of 910af0f (``r8-closure.rst``) byte for byte, and so equal release
1.1's R10 and E2. The D4 views equal those of that build, the GDS aside, whose
header holds the date. The IR maps drawn by both targets equal the committed
pictures in ``runs/``, and ``runs/signoff.csv`` came out unchanged from both
recorded runs, so S14 and S15 wrote the figures that S9 and S12 had recorded.

Verdicts
--------

S14, gorzowa_cli on E2, took 1,699 s:

::

  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 27 passed; open: gatesim; not
  applicable: lock, antenna, rebuilt, levels, faults, record

S15, gorzowa_cli_r8 on D4, took 2,833 s:

::

  SIGNOFF OPEN gorzowa_cli_r8 (not signed off): 26 passed; open: gatesim; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item of both runs reads as in the runs before the release (S13 at
5a022bf for E2, S12 for D4), item for item, the record check aside, which a
recording run does not judge. The gate simulation was tried again in both and
failed as before on its ``tool:`` row: ``scan_out is 1218 in functional
mode`` on E2 and ``dabd`` on D4, at 10242.55 ns, from all four starts.

Release 1.0's configuration on R10 was tried again alone in the same
checkout (``signoff run signoff/gorzowa_cli.toml --only gatesim``, 283 s): 23
of 24 items passed and the same run stayed open on its ``tool:`` row, with
``scan_out is 1218 in functional mode`` at 10242.55 ns.

The derivative's release bars, on the same build:

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF FAIL gorzowa_cli_r8 (not signed off): 27 passed; failed: gatesim; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults
  fail final/test=shift_power,period_ns=5: fails from seed1, seed2, seed3,
  ones: BENCH FAIL, after: ERROR 10242.55 ns: scan_out is dabd in functional
  mode

The release run took 2,631 s and failed on the one open row of the gate
simulation, its ``tool:`` row, since the release bars allow no open item. Its
record check compared the run's figures with those that S15 wrote to
``runs/signoff.csv``, and all 19 matched. Every other check passed as in S15.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - gorzowa_cli, E2 (S14)
     - gorzowa_cli_r8, D4 (S15)
   * - Cells, synthesis
     - 57,842 as sign-off counts them
     - 80,267
   * - Die
     - 235.116 x 167.94 um, 39,485 um2
     - 254.772 x 181.98 um, 46,363 um2
   * - Standard cell area, routed
     - 10,612 um2
     - 15,094 um2
   * - Slack
     - 81 of 81 items; hold 9.1 ps in shift at FF
     - 81 of 81 items; hold 8.6 ps in shift at FF
   * - Port skew, func at SS (and FF)
     - 28.1 ps (26.1 ps)
     - 23.9 ps (29.9 ps)
   * - Clock slew at TT
     - 47.2 ps
     - 45.9 ps
   * - Power, full rate at SS
     - 88.73 mW
     - 93.79 mW
   * - Static drop, full rate
     - VDD 2.10%, VSS 2.08%
     - VDD 1.42%, VSS 1.45%
   * - Power and drop, shift at 200 MHz
     - 20.99 mW, VDD 0.38%, VSS 0.37%
     - 25.88 mW, VDD 0.26%, VSS 0.30%
   * - Stagger, closest gaps
     - 682.0 ps at SS, 665.2 ps at FF
     - 670.8 ps at SS, 644.9 ps at FF
   * - SLVT share, routed
     - 10.31%
     - 14.07%
   * - Chains
     - 905 to 926 flops, 29,784 bits shifted through
     - 1,305 to 1,314 flops, 42,007 bits shifted through
   * - DRC windows of the run
     - 82 of 408, those of S9
     - 99 of 494, those of S12
   * - Equivalence checker
     - EQUIVALENT (E2's netlist)
     - EQUIVALENT (synthesized, stitched and routed netlists)

The port skew of D4 is 23.9 ps in func at SS and 29.9 ps at FF. Earlier
records gave 29.9 ps as the SS figure, which is the FF one, and are corrected.
The drop, stagger and port skew goals are met on both layouts.

Views
-----

``make views`` wrote E2's views into ``build/views`` and ``make VARIANT=r8
views`` D4's into ``build/r8/views``, each Liberty corner in a session of its
own:

::

  views: M7 obstruction of build/views/gorzowa_cli.lef in 1225 bars beside 1225 free tracks
  chain definitions: 16 chains, 14583 flops (8 shared), 12 lockup latches, traced in build/eco/final.v
  views: M7 obstruction of build/r8/views/gorzowa_cli.lef in 1327 bars beside 1327 free tracks
  chain definitions: 16 chains, 20936 flops (8 shared), 12 lockup latches, traced in build/r8/flow/final.v

Setup and hold were clean in each session. The clock-to-output arcs of the
FF views (353 to 536 ps for E2, 360 to 522 ps for D4) are about half of the SS
views' (748 to 1,025 ps and 707 to 972 ps), read from the rising-edge arcs of
the written Liberty files, so the fast view does not carry the slow delays.

Own checks
----------

Every own check of ``make signoff`` passed, and each bad case failed as it
should. In ``make signoff-r8`` every check passed but the bench's shift run
from X on D4's netlist (``make VARIANT=r8 check-shift-final``), the listed
miss: the bench watches ``scan_out`` from cycle 1,000 while the chains hold up
to 1,314 flops. The same run from a random start passed and its bad case
failed.

CI
--

A clean clone of 917e0e9 ran ``.ci/run`` with an empty ``HOME`` to exit 0
in 599 s, beside the release build.

Not run
-------

* The lock check is not applicable in the clean checkout, which has no locked
  copy beside it. ``signoff run --only lock`` passed in the working checkout
  for gorzowa_cli, gorzowa_cli_eco and gorzowa_cli_r8.
* The release bars of gorzowa_cli were not run again; release 1.1's run
  stands (``release-1.1.rst``).
* ``make signoff-1.0`` was not run. R10's DEF, netlist and parasitics were
  rebuilt and equal release 1.0's.
* DRC with further seeds was not repeated on the release build. The seeds of
  ``drc-coverage.rst`` ran on builds whose DEF is byte for byte the same.
