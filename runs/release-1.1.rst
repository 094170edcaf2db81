Release 1.1
===========

Release 1.1 is commit 8cfc034 on main, built from a clean checkout with an
empty ``build/`` on this machine:

::

  git clone <main> && git checkout 8cfc034
  make signoff SIGNOFF_RUN_FLAGS=--record THREADS=8 ROUTE_THREADS=8
  make views THREADS=8
  signoff run signoff/gorzowa_cli_eco.toml --release --out build/signoff/release-1.1

``make signoff`` ran synthesis, every flow stage of release 1.0 to the GDS,
the margin ECO (E2) with its GDS and picture, the project's own checks on
R10's and E2's routed netlists, the whole sign-off run S9 on E2 with
``--record``, the shift workload's power and IR on E2
(``-D power=shift --only power,ir``) and the IR maps of both workloads. It
ended with exit 0 after 6,673 s (1 h 51 min), while a CI run of the same
commit shared the machine for its first 16 minutes. ``make views`` then took
34 s and wrote the hand-off views of E2 into ``build/views``.

The rebuilt R10 equals release 1.0's: its final DEF matches R10's byte for
byte. The ECO's session read the same stagger figures as the one run
beforehand in the working checkout (G2 to G3 666.2 ps at FF after routing).

An earlier build of release 1.1, commit cdb23ae (layout E1, sign-off S8,
1 h 29 min), passed the same checks but left the ECO's stagger target missed
at 601.8 ps. Commit 8cfc034 adds the G3 delay line's rework to the ECO
(``eco-margin.rst``) and supersedes it; S8's figures stay in
``eco-margin.rst`` for comparison.

Verdicts
--------

S9, the whole run:

::

  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 27 passed; open: gatesim; not
  applicable: lock, antenna, rebuilt, levels, faults, record

The release bars, on the same build:

::

  SIGNOFF FAIL gorzowa_cli_eco (not signed off): 28 passed; failed: gatesim; not
  applicable: lock, antenna, rebuilt, levels, faults
  fail final/test=shift_power,period_ns=5: fails from seed1, seed2, seed3,
  ones: BENCH FAIL, after: ERROR 10242.55 ns: scan_out is 1218 in functional
  mode

The release run took 2,660 s and failed on the one open row of the gate
simulation, its ``tool:`` row, since the release bars allow no open item. Its
record check compared the run's figures with those that S9 wrote to
``runs/signoff.csv``, and all 19 matched. Every other check passed as in S9,
the frozen check included.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesis
     - 57,856 cells (57,842 as sign-off counts them), 14,642 registers,
       SLVT 5.5%
   * - Outline
     - Die 235.116 x 167.94 um (1.4:1, 39,485 um2), core 232.956 x
       165.78 um, unchanged by the ECO
   * - ECO, frozen check
     - 6 cells added, 1 removed, 29 resized, 25 moved, 75 nets rerouted
   * - Placed cells, cell area
     - 67,896 cells, 10,612 um2 of standard cells, 57.4% utilization
   * - Timing
     - 81 of 81 slack items pass; closest setup 0 ps into a latch, output
       setup in shift 54.5 ps at SS, hold 9.1 ps in shift at FF
   * - Port skew, func at SS
     - 28.1 ps (limit 44.4 ps)
   * - Stagger, closest gaps
     - 682.0 ps at SS (G3 to the next G0), 665.2 ps at FF (G0 to G1); G2 to
       G3 670.5 ps at FF
   * - Power, full rate
     - 88.7 mW
   * - Static drop, full rate
     - VDD 2.10%, VSS 2.08% (limit 2.4%, goal 2.2%)
   * - Power and drop, shift
     - 21.0 mW, VDD 0.38%, VSS 0.37%
   * - Hold buffers, SLVT
     - 5,165 cells (3.96%), SLVT 10.31%
   * - Chains
     - 16, 905 to 926 flops, 12 lockup latches, traced through E2's netlist
   * - Coverage, mutants
     - 99.8% lines, 99.1% branches; 100% and 95%
   * - Own checks on E2
     - Stagger and its bad case, SLVT, hold buffer check's bad case, shift
       power run, scan shift through every chain (FF, ``reg_clk`` 1 ns late
       and early, SS, and the bad case), four-state reset, BIST, the equivalence
       checker EQUIVALENT
   * - Views
     - LEF with 1,225 M7 obstruction bars beside the 1,225 free tracks,
       Liberty at SS and FF with setup and hold clean in their sessions

CI
--

A clean clone of 8cfc034 ran ``.ci/run`` with an empty ``HOME`` to exit 0
in 980 s, beside the release build. A first attempt under ``env -i`` stopped
in synthesis, whose script reads ``FLOW_HOME`` from the environment; commit
22fb6b9 exports it from the make include, and a clean clone of 0f37953 then ran
``.ci/run`` under ``env -i`` (``PATH`` and an empty ``HOME`` only) to exit 0 in
724 s. A clean clone of 0f37953 with the usual environment and an empty
``HOME`` also ended with exit 0, in 774 s.

Not run
-------

* The lock check is not applicable in the clean checkout, which has no
  locked copy beside it. ``signoff run --only lock`` passed in the working
  checkout for both configurations.
* ``make signoff-1.0`` was not run again. Release 1.0's sign-off S7 stands
  (``release-1.0.rst``).
