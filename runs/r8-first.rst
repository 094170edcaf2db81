First full pass of gorzowa_cli_r8
==================================

D1 is the derivative's first layout, from the patched RTL of
``r8/patches`` through the whole flow (``make VARIANT=r8 final``) at eight
threads, and S10 its first whole sign-off. The released block's R10 and E2
were rebuilt from the same commit for comparison.

Synthesis to routing
--------------------

The netlist has 80,267 cells and 21,019 registers (``r8-trial.rst``). The
floorplan stage reports the outline as planned::

  outline: cells 12155 um2, macros 11387 um2, core 252.612 x 179.820 um, die 254.772 x 181.980 um, utilization 51.83 %
  VDD: 3200 stacks of 3136 planned on 16 M8 straps, 8.6 uA per V6 cut at 110 mA

The stagger groups and the stitch::

  group G0 root _11592_                  registers   5503 macros  0
  group G1 root _11594_                  registers   5062 macros  1
  group G2 root _11593_                  registers   5085 macros 12
  group G3 root _11595_                  registers   5275 macros  1
  chains: 16, lengths 1305 to 1314 (0.7%), shares G0 26.2%, G1 24.0%, G2 24.2%, G3 25.1%, R 0.4%

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS (ps)
     - Hold WNS (ps)
     - Other
   * - Placement (ideal clocks)
     - -34.8 (lane 1, ``low_low_s7`` to ``carry_s8``)
     - -6.6
     - 57% of the core, R10 read -82.4 ps at the same stage
   * - Clock tree, before repair
     - -86.0 in func
     - -455.5 in shift at SS
     - insertion 396 to 514 ps at SS, 191 to 259 ps at FF
   * - Clock tree, after repair
     - 0.0 in every mode
     - 0.0
     - 4,869 hold cells, 2.67% of cell area; 28 large clock buffers moved off crowded rail segments
   * - Global route
     - -19.2 in func
     - -12.3 at FF
     - no overflow
   * - Detailed route
     - 0.0 in every mode
     - 0.0
     - 0 violations, 0 antenna violations
   * - Post-route ECO stage
     - 0.0 in every mode
     - 0.0
     - 993 hold cells, 0 violations; hold cells 4.25% of cell area

Setup at global route was within 5% of the 888.8 ps period, with no
overflow, before detailed routing started. The final netlist has 95,908
standard cells and 14 macros. The placement reads better than R10's, because
the larger die leaves the lanes and the sets more room. The tree stage's rail
rule moved 28 large clock buffers and left none sharing a segment far from
VDD M9 after legalization.

The lanes and the sets are placed by timing, as on gorzowa_cli, and are not
fenced. Their centroids on D1 are not in the plan's order: lanes 0 to 3 at
x = 20, 43, 47 and 73 um, and all eight sets around x = 61, y = 54 um, that
is spread together over the south-west. The plan's picture of lanes west to
east with two sets under each is therefore not what the placer built, on R10
(sets around x = 57 um) or on D1.

Grid probe
----------

The grid is gorzowa_cli's on the larger die: M5 and M6 straps every 5.4 um,
M8 straps of 2.0 um over every second M6 strap of each net, four 2.4 um M9
straps under each pad and a mesh of four between the pad columns, and
3,200 stacks a rail. The probe (``make VARIANT=r8 probe-maps``) read the
placed database of D1 before any routing. Its current map shows 13 to 14 mA
in each 10 um band of the south half, where the lanes and sets are, against
8 to 10 mA under the estimate RAMs, 182.5 mA in all at 115 mW.

.. list-table::
   :header-rows: 1

   * - Probe
     - Power
     - VDD
     - VSS
     - Worst point
   * - D1 placement
     - 110, 115, 120 mW
     - 2.11, 2.23, 2.35%
     - 2.06, 2.18, 2.29%
     - VDD at (181.4, 3.5) um on the south edge, under a VSS pad
   * - D1 clock tree
     - 110, 120 mW
     - 2.11, 2.33%
     - 2.27, 2.52%
     - clock gate copies of the sets
   * - D1 routed, extracted
     - 115 mW
     - 2.24%
     - 2.82%
     - VSS at set 7's snapshot gate copy, (43.1, 33.5) um
   * - R10 routed, extracted
     - 88.73 mW
     - 2.62%
     - 2.85%
     - ``ram_clock5214`` at the clock root
   * - E2 routed, extracted
     - 88.73 mW
     - 2.34%
     - 2.01%
     - a mask buffer gate on the south edge

The probe reads about 12% above sign-off on VDD on R10 and E2. The clock
root of D1, between the VDD pad of row 2 and the VSS pad of row 3 of the
middle column, is not among its worst points at any stage. The grid was left
as it is for D1, and S10's figures decide whether it changes.

Sign-off S10
------------

``signoff run signoff/gorzowa_cli_r8.toml`` on D1 took 36 minutes and ended
in SIGNOFF FAIL with 24 checks passed::

  FAIL  gatesim      23 of 24 items passed, 678 s
        fail final/test=shift_power,period_ns=5: fails from seed1, seed2, seed3, ones: BENCH FAIL, after: ERROR 10242.55 ns: scan_out is dabd in functional mode
  FAIL  ir           1 of 2 items passed, 1120 s
        fail drop/VDD: 2.5779 % (at most 2.4), 16.2 mV at ram_clock8671 (134.514, 180.63)
  FAIL  clocks       29 of 33 items passed, 2143 s
        fail port_skew/func/SS/clk: 0.054299 ns (at most 0.04444), u_estimate.word_data[63]$_DFF_P_/CLK at 0.4465, mean 0.3922; 74 of 432 port registers over
  FAIL  goals        3 of 4 items passed, 0 s
        fail ir_drop_pct: 2.5779 (at most 2.2)
  ERROR record       0 of 1 items passed, 0 s
  figures: ... die_area_um2=46363 core_area_um2=45425 cell_area_um2=15047 power_mw=93.388 setup_slack_ns=0 hold_slack_ns=0.009996 ...

Slack (81 items, every mode at SS and FF), DRC, LVS, equivalence, electrical,
crossings, bench, coverage and mutants passed. The shift variant
(``-D power=shift --only power,ir``, its own output folder) gave 25.53 mW,
VDD 0.46% at the same node and VSS 0.43% at a RAM clock tap in the middle
channel, both passing.

.. list-table::
   :header-rows: 1

   * - Target
     - D1 (S10)
     - Limit or goal
   * - Static drop, full rate
     - VDD 2.58%, VSS 2.23%
     - 2.4% (limit), 2.2% (goal)
   * - Static drop, shift
     - VDD 0.46%, VSS 0.43%
     - 2.4%
   * - Power, full rate and shift
     - 93.39 mW, 25.53 mW
     - plan 110 to 120 mW at full rate
   * - Port skew, func at SS
     - 54.3 ps
     - 44.4 ps (limit), 40 ps (goal)
   * - Stagger, closest gap
     - 673.8 ps at SS (G3 to the next G0), 652.1 ps at FF (G2 to G3)
     - 620 ps (goal)
   * - SLVT share, hold cells
     - 11.29%, 4.25%
     -
   * - Die
     - 46,363 um2
     - 47,000 um2 (goal)

The power is below the plan's 110 to 120 mW, because the plan scaled R10's
88.7 mW with the register count, while the sets' clock gates close between
updates. Both drop peaks lie in the top row of a RAM channel under a pad of
the other net: VDD under the VSS pad of the middle column, where the est
port's 75 input buffers, a RAM clock tap and the clock port buffer stand, and
VSS under the VDD pad of the east column at another RAM clock tap. The last
VDD M8 strap is 6.5 um below the top row and the last VSS strap 11.5 um, and
along the middle column the drop rises from 1.98% to 2.58% in the top 5 um.
The cells there draw only 0.14 mW, so the drop is the path to the far net's
M9, not local current. The probe, which spreads power by one activity for all
cells, read 1.59% at that node and did not show it. The port registers over
the limit are the est port's input registers of G2, the latest group tree.

Own checks on D1
----------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan at placement, chains and groups at the stitch, routed layout
       (M7 reservation, pins, macros)
     - pass; 1,327 reserved M7 tracks and no shape on them; utilization 56.6%
       placed, 58.6% routed without fill
   * - Stagger at SS and FF, and its bad case
     - pass, closest 673.8 ps SS and 652.1 ps FF; the G3 line of plain
       buffers fails at 377.8 ps
   * - SLVT share
     - 11.29%
   * - Scan shift through all 16 chains (FF, ``reg_clk`` 1 ns late and early,
       SS) and the bypassed lockup
     - pass, 42,007 bits compared; the bad case fails
   * - Four-state reset, BIST on the netlist (and a stuck macro)
     - pass
   * - Shift run of the bench from X (``check-shift-final``)
     - fails: the bench watches ``scan_out`` from cycle 1,000, before the
       chains of 1,305 to 1,314 flops are full (a listed miss)
   * - The same run from a random start, and its bad case
     - pass; the open ``scan_out`` gates fail at 2.55 ns
   * - Eight distinct resources in one symbol, and its bad cases
     - pass, slot 0 symbol 3, 128 SNAP registers; both bad cases fail
   * - Equivalence of the synthesized, stitched and routed netlists
     - EQUIVALENT, all three

Misses of S10 are listed under ``gorzowa_cli_r8`` in ``signoff/pending``.
