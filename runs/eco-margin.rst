Margin ECO
==========

Release 1.0 (layout R10, sign-off S7) passed every check but the gate
simulation row, with three margins too thin to hand over:

.. list-table::
   :header-rows: 1

   * - Item
     - Limit
     - R10 / S7
   * - VDD static drop, full-rate workload
     - 2.4%
     - 2.34%
   * - Stagger gap from G2 to G3 at FF
     - 600 ps
     - 601.6 ps
   * - Port skew in func at SS
     - 44.44 ps
     - 44.35 ps

The ECO's own targets are a drop of at most 2.2% on each rail, every stagger
gap at least 620 ps at SS and FF, and every port register within 40 ps of the
mean at SS. It runs as a scripted stage on R10's final database
(``eco/margin.tcl``, ``make eco-final``) and writes its own database, DEF,
netlist, parasitics, GDS and picture to ``build/eco``. Release 1.0's flow is
unchanged, and ``make final`` still rebuilds R10 exactly: the DEF and netlist
of a rebuild from main matched R10's byte for byte.

The layout it writes is E2. E1 is the layout of the first build of release
1.1 (commit cdb23ae, sign-off S8), which left the stagger target missed; E2
adds the G3 delay line's rework to it (commit 8cfc034, sign-off S9). E1a and
E1b are earlier versions of the script, run on the same start in scratch
folders.

Port skew
---------

S7's clocks report named the word gate's latch of the estimate port::

  port_skew/func/SS/clk  0.044346 ns (at most 0.04444),
    u_estimate.u_word_gate.u_latch/CLK at 0.4246, mean 0.3803

Its clock path ends in ``input_clock5212``, one of the buffers that the tree
stage puts ahead of input registers more than 30 ps early. The latch was early
at the tree, and with routed wires the buffer's 27.6 ps made it the latest
port register instead. The ECO measures every port register in func at SS
(midpoint of early and late arrival, 432 registers, mean 379.0 ps in its own
timing) and removes each such buffer whose register now comes more than
30 ps after the mean. It removed only that one (47.0 ps in the ECO's timing)
and wired the latch to the leaf net again. The next latest port registers
were the estimate word registers and lane 3's tone registers, about 31 ps and
29 ps after the mean.

IR drop
-------

S7's IR check gave::

  drop/VDD  2.3435 % (at most 2.4), 14.8 mV at ram_clock5214 (110.646, 154.71)

The hot spot is one rail in the channel between the two middle estimate RAM
columns at the north edge. That channel lies under a VSS bump, so its four M9
straps are VSS, and the nearest VDD M9 straps run 18 to 20 um away on either
side. The clock root sits there: the stagger, the port buffer of ``clk``, the
group roots and the RAM clock taps, beside about 60 input buffers of the
estimate port. Summed from S7's per-instance power, the rail segment between
the M5 taps at x = 109.38 and 114.78 um carried 33.0 uW (``ram_clock5214``
14.2 uW and ``clkbuf_0__07041_`` 10.0 uW), and its neighbour at 120.18 to
125.58 um 30.9 uW. The median segment carries 2.1 uW.

To confirm the cause before writing the script, we moved four of those
buffers by hand by four or six rows in a scratch copy and reran a copy of the
sign-off command's own IR script (its grid, sources and per-instance powers)
on it, which gave 2.343% on R10, as S7 did, and 2.079% with the buffers
moved. The project does not copy or rerun the command's checks, so these
figures, and those of the same copy below, are not claimed. The project's
grid probe (``make probe``, the place-and-route tool's own power grid analysis
at the sign-off feed points, cells scaled to 88.73 mW in all) was run later on
the rebuilt R10 and E2 with their extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Probe, full rate
     - VDD
     - VSS
     - Worst VDD point
   * - R10
     - 2.62%
     - 2.85%
     - ``ram_clock5214`` at the clock root, (110.6, 154.7) um
   * - E2
     - 2.34%
     - 2.01%
     - a mask buffer gate on the south edge, (84.5, 5.7) um

The probe reads about 12% above sign-off on VDD (S7 2.34%, S9 2.10%), since
it scales every cell's power alike, but it finds the same worst node on R10
and shows the clock root's hot spot gone on E2.

The ECO spreads the cluster. It takes each buffer of drive 6 and more on a
clock net that lies at least 8 um from a VDD M9 strap and sits on a VDD rail
segment (between two M5 taps) whose cells draw more than 16 uW by the timer's
estimate in func at SS, or that shares its segment with another such buffer.
It moves that buffer four, six or two rows to a segment where it breaks
neither rule, and legalization places it with every other cell locked. E1b
moved only buffers that shared a segment (10 buffers) and left
``ram_clock5217`` on a segment of input buffers, where that copy then read
2.265%. E1 moved 19 buffers, the copy read VDD 2.101% and VSS 2.080%, and the
recorded sign-off S8 gives the figures below.

Stagger
-------

The stagger check of R10 gave, at FF::

  group G2 at FF: root edge 2543 ps,  3646 clock pins, registers rise 2701 to 2775 ps
  group G3 at FF: root edge 3381 ps,  3638 clock pins, registers rise 3376 to 3577 ps
  group G3 at FF: 601.6 ps after the latest edge of G2, ok

The latest G2 flops are the estimate word registers and accumulator 2's high
sums behind their clock gates (2,772 to 2,775 ps). The earliest G3 flops are
the report queue's registers (``u_filter``) on the first leaves of the G3 tree
(3,376 ps). Both ends are bulk: 690 G2 flops lie within 15 ps of the latest,
and 1,416 G3 flops within 24 ps of the earliest. The report queue's
registers launch the report outputs, which shift times at the pin with 17.5 ps
of setup at SS.

Three attempts on the two tree ends missed the 620 ps target:

* E1a put a buffer ahead of every early G3 leaf, up to three rounds, until the
  ECO's own timing read 630 ps (317 buffers on 185 leaves). That delayed the
  report queue's registers too, and shift setup at the report outputs failed
  by 65.4 ps at SS (59 endpoints), func setup by 3.4 ps, and hold repair added
  811 cells (4.53% of the cell area).
* A slower trim cell at the end of the G3 delay line, timed in the ECO's
  session on R10: HB3 gave 605.7 ps at FF and cut G3 to the next G0 at SS from
  643.5 to 623.5 ps, HB4 gave 614.5 and 602.3 ps. It also delays the report
  launches at SS.
* Sizing up the clock gates of the G2 flops within 10 ps of the latest (nine
  AND2 cells one step) gained 3.6 ps before routing. In E1 the G2 branch
  buffer above them also moved for the IR fix, and the routed gap is 601.8 ps.

E1, the first build of release 1.1 (commit cdb23ae, sign-off S8), listed the
target as missed with 601.8 ps.

The fourth attempt, E2, works on the ratio between the corners. The G3 line
sets two gaps: G2 to G3 at FF from its early delay at FF, and G3 to the next
G0 at SS from its late delay at SS. Both tree ends are bulk, so the line is
what moves them, and the trim cell showed why lengthening it fails: each
picosecond gained at FF cost about 3 at SS, since the line's RVT cells are
1.96 times slower at SS than at FF (HB4xp67 at 20 ps input slew and 1.5 fF,
from the Liberty tables) and the derates add 10% more. The same cell in LVT is
1.77 times slower. E2 therefore makes the line's 20 cells LVT, which shortens
it at both corners and much more at SS, and adds LVT HB4xp67 cells at its end,
one at a time, until the ECO's own timing reads at least 640 ps from G2 to G3
at FF, as long as G3 to the next G0 keeps 640 ps at SS. The script finds the
line from the G3 mux's shift input back through the delay cells to the G2
gate, and names the added cells inside the stagger (``g3_extend``). The
ECO's session read, on R10 after the gate sizing::

  stagger: G2 to G3 601.0 ps at FF, G3 to the next G0 643.5 ps at SS
  stagger: G3 delay line of 20 cells, fed by u_clock_stagger.u_g2_gate
  stagger: 20 line cells made LVT, G2 to G3 483.8 ps at FF, G3 to the next G0 1086.8 ps at SS
  stagger: line cell 5 added, G2 to G3 633.7 ps at FF, G3 to the next G0 763.6 ps at SS
  stagger: line cell 6 added, G2 to G3 663.7 ps at FF, G3 to the next G0 698.7 ps at SS

Each added cell gives 30 ps at FF for 65 ps at SS, and the change as a whole
gains 62.7 ps at FF and 55.2 ps at SS. The line switches only in shift (the
G2 gate holds it low in func and capture), so func timing and power are
unchanged, and the hold repair found nothing to repair. The report queue's
registers now rise earlier at SS, and output setup in shift at the report
outputs rose from 16.8 ps (S8) to 54.5 ps (S9) at SS. The stagger check of
the routed E2, in the release build:

::

  group G3 at FF: 670.5 ps after the latest edge of G2, ok
  stagger order at FF: pass, G0 to G3 and on to the next G0 at least 600 ps apart, closest 665.2 ps
  group G0 at SS: 682.0 ps after the latest edge of G3 a period before, ok
  stagger order at SS: pass, G0 to G3 and on to the next G0 at least 600 ps apart, closest 682.0 ps

Every gap is now at least 665.2 ps (G0 to G1 at FF, which the ECO does not
touch), and the ``eco_stagger_gap`` row left ``signoff/pending``. The check's
bad case, the G3 line made of BUFx2 cells, covers the added cells too and
still fails (410.7 ps at SS).

Hold
----

E1b repaired hold with 5 ps in hand, as the release flow does, and the repair
padded 305 endpoints that already passed and added 156 cells (4.08%). E1 and
E2 repair only endpoints that fail (margin -0.1 ps), found none and added no
cell, so the hold buffer share stays at R10's 3.96%.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Cells added, removed, resized, moved
     - Nets routed again
     - Timing in the ECO's session
     - Result
   * - E1a
     - Port skew, early G3 leaves buffered, shared segments spread
     - 1,206 changed, 811 hold cells among them
     - 1,941
     - Shift setup -65.4 ps at SS, func setup -3.4 ps
     - Rejected
   * - E1b
     - Port skew, G2 gates sized, shared segments spread, hold margin 5 ps
     - 156, 1, 53, 10
     - 438
     - Clean in every mode
     - VDD 2.265% in the copy of the IR script, hold 4.08%
   * - E1
     - Port skew, G2 gates sized, crowded segments spread, hold only where it
       fails
     - 0, 1, 9, 23 (frozen check of S8)
     - 61 (frozen check of S8)
     - Clean in every mode, 0 router violations
     - S8
   * - E2
     - E1 with the G3 delay line made LVT and lengthened by six LVT cells
     - 6, 1, 29, 25 (frozen check of S9)
     - 75 (frozen check of S9)
     - Clean in every mode, 0 router violations
     - S9

The E1 script counts the 19 buffers that it moved and the 48 nets whose wires
it destroyed. The frozen check of S8 compares E1 with R10's DEF and counts 23
moved cells and 61 rerouted nets, since legalization and the router also
touched neighbours. E2's script counts 54 cells added, resized or moved and
75 nets routed again, and S9's frozen check finds 6 cells added (the line
cells), 1 removed (the port skew buffer), 29 resized (nine clock gates and the
20 line cells), 25 moved and 75 nets rerouted.

Sign-off S8 and S9
------------------

S8 is the whole sign-off run of E1 and S9 that of E2, each with ``--record``
(``signoff/gorzowa_cli_eco.toml``), made by ``make signoff`` in a clean
checkout of cdb23ae and of 8cfc034 (``release-1.1.rst``). S9::

  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 27 passed; open: gatesim; not
  applicable: lock, antenna, rebuilt, levels, faults, record
  PASS  frozen       5 of 5 items passed
  drop/VDD  2.1021 % (at most 2.4), 13.2 mV at clkbuf_0__07042_ (123.984, 154.71)
  drop/VSS  2.0806 % (at most 2.4), 13.1 mV at ram_clock5220 (110.376, 123.66)
  ir_drop_pct  2.1021 (at most 2.2)
  port_skew/func/SS/clk  0.028096 ns (at most 0.04444),
    g_lane[3].u_lane.tone_s1[30]$_DFF_P_/CLK at 0.4095, mean 0.3814
  output_setup/shift/SS  0.054486 ns (at least 0),
    u_filter.out_word[23]$_DFFE_PP_/QN to rpt_data[23]

The included limits already set ``ir_drop_pct``, and the command refuses a
second value for it in ``[limits]`` ("already set, to another value, by an
included file"), so the ECO's 2.2% stands as a ``[[goal]]`` on the same
figure, which the goals check judges. The gate simulation fails as on R10
(``scan_out is 1218`` at 10242.55 ns in the shift power run, the other 23
runs pass) in S8 and in S9, so its ``tool:`` row was carried to the
configuration's name.

.. list-table::
   :header-rows: 1

   * - Figure
     - S7 on R10
     - S8 on E1
     - S9 on E2
   * - Verdict
     - OPEN, 26 passed, gatesim open
     - OPEN, 27 passed (frozen added), gatesim open
     - OPEN, 27 passed, gatesim open
   * - VDD drop, full rate
     - 2.34%
     - 2.10%
     - 2.10%
   * - VSS drop, full rate
     - 2.08%
     - 2.08%
     - 2.08%
   * - Drop in shift, VDD and VSS
     - 0.42%, 0.37%
     - 0.38%, 0.37%
     - 0.38%, 0.37%
   * - Port skew, func at SS
     - 44.3 ps
     - 28.1 ps
     - 28.1 ps
   * - Stagger, closest at SS and FF
     - 646.3 ps, 601.6 ps
     - 646.1 ps, 601.8 ps
     - 682.0 ps, 665.2 ps (G2 to G3 670.5 ps)
   * - Setup slack, closest
     - 0 ps into a latch; output setup in shift 17.5 ps at SS
     - 0 ps into a latch; output setup in shift 16.8 ps at SS
     - 0 ps into a latch; output setup in shift 54.5 ps at SS
   * - Hold slack, closest
     - 9.3 ps in shift at FF
     - 9.1 ps in shift at FF
     - 9.1 ps in shift at FF
   * - Hold buffers
     - 5,165 cells, 3.96%
     - 5,165 cells, 3.96%
     - 5,165 cells, 3.96%
   * - SLVT share
     - 10.31%
     - 10.31%
     - 10.31%
   * - Chains, groups
     - 905 to 926 flops, 24.4 to 25.3%
     - same
     - same
   * - Power, full rate
     - 88.72 mW
     - 88.73 mW
     - 88.73 mW
   * - DRC, LVS, equivalence
     - pass, pass, pass
     - pass, pass, pass
     - pass, pass, pass
   * - Router violations
     - 0
     - 0
     - 0

The project's own checks on E2 in the same build: the stagger check (above)
and its bad case, SLVT 10.31%, the hold buffer check's bad case, the shift
power run in the four-state simulator, the scan shift simulation through every
chain on E2's netlist (FF, ``reg_clk`` 1 ns late and early, SS: 29,784 bits,
and the bypassed lockup of chain 4 failing with 947 mismatches), the
four-state reset run, BIST on the netlist, and the equivalence checker on E2's netlist against
the RTL (EQUIVALENT). The same scan shift and reset runs also passed on R10's
routed netlist. S8's own checks on E1 gave the same results, the stagger
figures aside.

What failed or went unchecked
-----------------------------

* E1 missed the stagger target at FF (601.8 ps); E2 meets it (above).
* The hold slack in shift at FF fell from 9.3 to 9.1 ps from R10 to E1 and
  stays there on E2. It passes.
* The IR checks that guided the fix ran a copy of S7's grid script in a
  scratch folder with S7's per-instance powers, which the project no longer
  does. Only S8's and S9's figures and the project's own probe above are
  claimed.
* The G3 line's ratio between the corners comes from the Liberty tables at
  one slew and load; the routed check is what decides. The G1 line keeps its
  RVT cells, since its gaps (665.2 ps at FF, 1,369.8 ps at SS) meet the
  target.
* The scan shift simulation gives delays only to the delay cells, so the hold
  buffers inside the chains simulate with none, and hold on those links rests
  on timing.
* S8 and S9 ran the DRC deck on 82 of the die's 408 windows, as the command
  chooses.
