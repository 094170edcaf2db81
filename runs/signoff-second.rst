Second sign-off runs
====================

S5 is a whole run of ``signoff run signoff/gorzowa_cli.toml --record`` (1.6d)
on R8, in all three modes at SS, TT and FF, with the functional workload for
power and IR. It took 41 minutes. The shift workload ran after it as
``-D power=shift --only power,ir`` on the same layout.

R8 differs from R7 in three ways:

* Design repair at global route and the ECO stage run with the test pins
  free, so they see the scan enable's tree, which case analysis held constant
  in every mode. The 18 pins that S4 found over 0.32 ns at SS were all on
  that tree.
* The bump array is registered to the die centre, from (17.07, 9.24) um. Four
  rows now fall on the die, 20 pads in all, where the array from (25, 25) um
  left the north 43 um beyond its last row.
* The routed database passes a scripted ECO stage (``flow/eco.tcl``), which
  repairs slew and load on the extracted wires and reroutes only the nets it
  touches. On R8 it found nothing to repair; on R7 (run E7) it took 25 pins
  over the limit to none with 3 cells.

S5
--

::

  SIGNOFF OPEN gorzowa_cli (not signed off): 25 passed; open: gatesim, slack,
  clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_symbol_cycles=3276 bench_totals_latency_cycles=10
  bench_shift_filled_ns=5228 bench_shift_end_ns=10228 synth_cells=55905
  die_area_um2=39449 core_area_um2=37728 cell_area_um2=10369
  wire_length_um=4.775e+05 power_mw=88.338 period_ns=0.8888 setup_slack_ns=0
  hold_slack_ns=-1.2718 timed_endpoints=47575 exceptions=24
  excepted_endpoints=2154 max_delays_ns=9.8888

Passed: lock, size, design, structure, bench, coverage, placement, crossings,
equiv, grid, lvs, parasitics, electrical, corners, power, macros, rtl, drc,
mutants, ir, routing, exceptions, constrained, sdc and goals.

.. list-table::
   :header-rows: 1

   * - Check
     - Report line
     - Status
   * - ir
     - ``drop/VDD: 2.24 % (at most 2.4), 14.1 mV at ram_clock4773 (124.2,
       154.17)``; ``drop/VSS: 2.2878 % (at most 2.4), 14.4 mV at
       clkbuf_leaf_46__05632_ (4.482, 108)``
     - Pass (S4: 2.44% and 2.73%)
   * - electrical
     - 19 of 19 items passed
     - Pass (S4: 18 slew pins at SS)
   * - slack
     - ``output_hold/shift/SS: -1.2718 ns (at least 0),
       u_core_reset.stage2$_DFF_PN0_/QN to rpt_valid; 3 of 111 endpoints
       miss``
     - Open, ``tool:`` row
   * - clocks
     - ``port_skew/shift/SS/clk: 0.83718 ns (at most 0.25),
       g_accum[0].u_accum.snapshot[134]$_DFF_P_/CLK at 0.3403, mean 1.178; 96
       of 96 port registers over``
     - Open, ``tool:`` row
   * - gatesim
     - ``final/test=shift_power,period_ns=5: ... BENCH FAIL, after: ERROR
       10242.55 ns: scan_out is 1e18 in functional mode``
     - Open, ``tool:`` row

The worst VSS drop moved from the clock buffers north of the RAM rows to the
west edge at mid height, about 50 um from the nearest VSS pads above and
below. The worst VDD drop is at the RAM clock buffers between the RAM columns
at the north edge, 50 um from the nearest VDD pads. The maps are
``ir_VDD_func.png`` and ``ir_VSS_func.png``.

Port skew in shift with a list of offset registers
--------------------------------------------------

We ran ``--only clocks`` twice on R7 with ``[[timing.offset]]`` lists in a
scratch configuration. With every G0 chain flop listed, 64 port registers
remained, the core ports' registers in G1 to G3 and the core reset
synchronizer. With every G1 to G3 chain flop listed, 33 remained, the 32 head
and tail flops of the scan ports and the core reset synchronizer. The mean
arrival stayed at 1.18 ns at SS in both. A listed register leaves the check in
every mode, and the core ports' registers in shift are those that launch the
reports and the handshakes in func, where they pass. The row stays open.

Shift workload
--------------

``-D power=shift --only power,ir`` on R8, after S5:

::

  PASS  power        4 of 4 items passed, 722 s
  PASS  ir           2 of 2 items passed, 1218 s
  figures: power_mw=20.669

``drop/VDD: 0.42508 %``, 2.68 mV at a filter clock gate at the east edge, and
``drop/VSS: 0.45714 %``, 2.88 mV at the west edge at mid height (R6: 0.44% and
0.56%). The maps are ``ir_VDD_shift.png`` and ``ir_VSS_shift.png``. With no
IR row left in ``signoff/pending``, the variant's ir check now passes.

Mutants after S5
----------------

S5 ran the bench before its directed checks for surviving mutants. After them,
``--only mutants`` with the default seed caught 29 of 30 sampled mutants
(96.7%, 4 more proved equivalent) and 17 of 20 control mutants (85%), where
S5 had 86.7% and 70%. The bench's twelve runs took 18.9 s together. Four
survive:

* ``rtl/cli_mbist.sv:49``, the drain count end: a BIST run two clk cycles
  shorter. The specification states no BIST duration, and the macro models
  can plant only a stuck bit in every word, which the first read finds.
* ``rtl/cli_ingest.sv:231``, stop on ``!enabled``: leftover mask fetches
  finish instead of being cancelled when ENABLE falls during preparation, and
  the next preparation fetches them again. No port or register differs.
* ``rtl/cli_combiner.sv:192``, ``closeall_pending``: the next window is
  acknowledged earlier while the last set's invalid close waits for the
  filter. Order and data are the same, and the specification leaves that
  timing open.
* ``rtl/cli_regs.sv:254``, the ``CORE_EXEC`` read: the value is taken a few
  clk cycles later, still between the sampled request and ``reg_ack``, an
  instant that the specification does not fix.

S6
--

S6 is a whole run with ``--record`` on the same layout R8, after the bench's
directed checks for surviving mutants, the stated BIST run length and the
unlisted ``snap_held`` test. It took 61 minutes beside a CI run.

::

  SIGNOFF OPEN gorzowa_cli (not signed off): 25 passed; open: gatesim, slack,
  clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_symbol_cycles=3276 bench_totals_latency_cycles=10
  bench_shift_filled_ns=5228 bench_shift_end_ns=10228 synth_cells=55905
  die_area_um2=39449 core_area_um2=37728 cell_area_um2=10369
  wire_length_um=4.775e+05 power_mw=88.333 period_ns=0.8888 setup_slack_ns=0
  hold_slack_ns=-1.2718 timed_endpoints=47575 exceptions=24
  excepted_endpoints=2154 max_delays_ns=9.8888

The passed and open checks are those of S5. Mutants: ``all 100 % (at least
85), 30 of 30 caught (4 others proved equivalent)``, ``control 85 % (at least
70), 17 of 20 caught``; the survivors are the ingest stop, the combiner's
``closeall_pending`` and the ``CORE_EXEC`` read above. IR: ``drop/VDD: 2.24
%``, ``drop/VSS: 2.2875 %``. ``runs/signoff.csv`` holds S6.
