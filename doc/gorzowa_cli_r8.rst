gorzowa_cli_r8: eight accumulator sets
======================================

gorzowa_cli_r8 is the CLI-RSSI engine of ``interface.rst`` built with eight
accumulator sets, for a product that measures up to eight resources in one
symbol. gorzowa_cli, with four sets, stays as released beside it. Ports,
clocks, resets, modes, port budgets and the register map are the same, and
the top module keeps its name. Both designs are built and signed off from the
same repository, each on its own outline.

.. list-table::
   :header-rows: 1

   * - Item
     - gorzowa_cli
     - gorzowa_cli_r8
   * - ``cli_pkg::N_ACC``
     - 4
     - 8
   * - Design description
     - ``design.json``
     - ``r8/design.json``
   * - Flow settings
     - ``flow/config.mk``
     - ``flow/config.mk``, then ``r8/config.mk``
   * - Sign-off configuration
     - ``signoff/gorzowa_cli_eco.toml`` (handed off)
     - ``signoff/gorzowa_cli_r8.toml``
   * - Build folder
     - ``build/flow``, ``build/eco``
     - ``build/r8``
   * - Die
     - 235.116 x 167.94 um
     - 254.772 x 181.98 um

``make VARIANT=r8 TARGET`` runs any target of the flow with the
derivative's settings, and ``make signoff-r8`` builds it to its GDS, runs its
own checks and signs it off.

RTL
---

The derivative's RTL is ``rtl/`` with the patches in ``r8/patches``, which
make applies in order to copies in ``build/r8/rtl`` (``make r8-rtl``). Each
patch begins with the finding or run that calls for it.

.. list-table::
   :header-rows: 1

   * - Patch
     - File
     - Change
   * - 01-eight-sets
     - ``cli_pkg.sv``
     - ``N_ACC`` = 8
   * - 02-scan-groups
     - ``gorzowa_cli.sv``
     - Set 1's partial-sum ring in G3, the Gold generator in G2
   * - 03-lvt-delay-lines
     - ``clock_stagger.sv``
     - Both delay lines of 25 LVT HB4xp67 cells and an LVT trim cell

The testbench and the model follow ``cli_pkg::N_ACC``, so the locked bench
runs unchanged. At eight sets a mask word holds 32 PRBs, a group 9 words and a
page 3 groups, 24 masks. Totals latency, the wait of tone 0 for its
preparation and the symbol period do not depend on the set count. The
combiner's work on a window does, so in the case of the interface
specification's table in Flow control, a legal tone 0 after a discarded symbol
waits 1,959 cycles at eight sets, 1,455 while the resources' filter state is
invalid and 279 when no set has LAST.

Size
----

The first synthesis at eight sets, with patch 01 alone, gave 80,549 cells and
21,019 registers, and the patched RTL 80,267 cells and 12,155 um2 of standard
cells at their LEF size (``runs/r8-trial.rst``). That is within 0.4% of the
plan's 80,000 cells, so the planned size stands. The locked cell ceiling is
160,000.

Outline
-------

The outline follows the method of ``plan.rst`` (Outline): the macros at their
LEF size and the synthesized cells at 52% of the core, a core margin of
1.08 um, a die height of 2.16 + 0.54 k um and a 1.4:1 die, which keeps both
dimensions on the row and site grid.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
   * - 14 macros, LEF size
     - 11,387
   * - Standard cells, patched RTL
     - 12,155
   * - Total
     - 23,542
   * - Core at 52%
     - 45,274

The smallest such die whose core holds 45,274 um2 is k = 333. The core is
252.612 x 179.82 um (45,425 um2, 51.83% at the floorplan) and the die is
254.772 x 181.98 um, 46,363 um2, inside the 47,000 um2 that the
specification's goal allows. The constants stand in ``r8/config.mk``.

Scan groups
-----------

Group g clocks lane g and sets 2g and 2g + 1. The common units take the
groups that ``rtl/gorzowa_cli.sv`` gives them as constants, and at eight sets
the released constants put 29.5% of the scan flops into G0. The table counts
flops by unit in the first eight-set netlist.

.. list-table::
   :header-rows: 1

   * - Group
     - Units after patch 02
     - Flops
     - Share
   * - G0
     - lane 0, sets 0 and 1, register file, core reset
     - 5,596
     - 26.6%
   * - G1
     - lane 1, sets 2 and 3, rings 0, 2 and 3, ingest, mask unit
     - 5,062
     - 24.1%
   * - G2
     - lane 2, sets 4 and 5, rings 4 and 5, estimate, Gold, combiner, BIST
     - 5,085
     - 24.2%
   * - G3
     - lane 3, sets 6 and 7, rings 1, 6 and 7, filter
     - 5,275
     - 25.1%

Lane 0, sets 0 and 1 and the register file alone hold 26.6%, so no constant
brings G0 lower. The stitch of D6 reads G0 26.2%, G1 24.0%, G2 24.2%,
G3 25.1% and the ``reg_clk`` flops 0.5%, in 16 chains of 1,306 to 1,314
flops.

Floorplan
---------

The arrangement is gorzowa_cli's on the larger outline. The estimate RAMs
stand in three face-to-face pairs along the north edge with their pins on
17.28 um channels, tone pins and ingest are on the west, the mask RAM is on
the south edge and the filter RAM on the east edge. The sets, lanes,
combiner, filter and register logic are placed by timing, without fences.
Every third M7 track stays free across the block.

The bump array is registered to the die centre, bump (i, j) at
x = 27.386 + 50 i um and y = 15.99 + 50 j um, VDD where i + j is even. The die
holds the same 5 x 4 pads as gorzowa_cli's, 10 a rail. The three RAM-pair
channels lie under bump columns 1, 2 and 3.

On gorzowa_cli the worst drop was at the clock root, at the north end of the
middle channel under a VSS pad and 18 to 20 um from VDD M9. On the derivative
the stagger stands in the middle channel around y = 140.99 um (``STAGGER_Y``),
halfway between the VDD pad of row 2 and the VSS pad of row 3, where the M9
straps of both rails end 1 um apart. ``clk`` and ``rst_n`` enter on the north
edge over the same channel. The tree stage moves large clock buffers that lie
8 um or more from VDD M9 off crowded VDD rail segments, the rule of the margin
ECO (``CTS_RAIL_RULE``).

The lanes and sets are placed by timing and are not fenced, as on
gorzowa_cli. On D1 all eight sets spread together over the south-west (their
centroids within 3 um of x = 62, y = 54 um) and the lanes lie at x = 20 to
73 um, so the plan's picture of two sets under each lane is not what the
placer builds.

Power grid
----------

The grid is gorzowa_cli's but for the M5 and M6 strap pitch, which is 3.6 um
(``M5_STRAP_PITCH``, ``M6_STRAP_PITCH``). M8 straps of 2.0 um run over every
second M6 strap of each net, so each net crosses the core every 7.2 um, 24
straps of VDD and 25 of VSS, and the outermost lie within 3 um of the core's
top and bottom rows. M9 has four 2.4 um straps under each pad and a mesh of
four between the pad columns.

The first layout, D1, kept gorzowa_cli's 5.4 um pitch, and its sign-off S10
read 2.58% on VDD at the top row of the middle RAM channel, under the VSS pad
of row 3, 6.5 um above the last VDD M8 strap. Its current map at placement
(``make VARIANT=r8 probe-maps``) showed 13 to 14 mA in each 10 um band of the
south half and 8 to 10 mA under the RAMs, but the peak was not a current
peak: the cells at that spot draw 0.14 mW, and the drop rose by 0.6 points in
its top 5 um. The finer pitch adds M8 near the edge rows and a third more M8
everywhere (``runs/r8-closure.rst``).

.. list-table::
   :header-rows: 1

   * - Item
     - Straps every 5.4 um (D1)
     - Straps every 3.6 um (D3)
   * - Probe at placement, 93.4 mW, VDD and VSS
     - 1.73%, 1.68%
     - 1.01%, 1.09%
   * - Sign-off drop at full rate, VDD and VSS
     - 2.58%, 2.23% (S10)
     - 1.42%, 1.45% (S11)
   * - M6 to M8 stacks, VDD and VSS
     - 3,200 and 3,200
     - 4,800 and 5,000

Via stacks
~~~~~~~~~~

Each stack joins M6 to M8 through four V6 cuts and V7 cuts along one bar on a
free M7 track. With the plan's 16.4 ohm a cut pair and 1 mV for the stacks at
1.25 times power, the measured current sets the count. S11 sums 149.7 mA on
VDD and 150.5 mA on VSS through the stacks at full rate, 187 mA at 1.25
times, which needs 0.188 x 16.4 / 0.001 = 3,080 cut pairs a rail. D3 has
19,200 on VDD and 20,000 on VSS. The worst stack carries 0.329 mA on VDD and
0.339 mA on VSS (S11's current report), 85 uA a cut pair, and at 1.25 times
106 uA, 1.7 mV across the stack.

Stagger
-------

Both delay lines are 25 LVT HB4xp67 cells and an LVT trim cell from the first
build (patch 03). The routed stagger check gives these gaps on the handed-off
layout D6 (``make VARIANT=r8 check-stagger-final``, build of S21):

.. list-table::
   :header-rows: 1

   * - Gap
     - SS (ps)
     - FF (ps)
   * - G0 to G1
     - 1,274.6
     - 702.1
   * - G1 to G2
     - 710.4
     - 1,522.3
   * - G2 to G3
     - 1,220.5
     - 674.9
   * - G3 to the next G0
     - 691.9
     - 1,529.5

The closest are 691.9 ps at SS and 674.9 ps at FF, above the 620 ps goal at
both corners.

Bench at eight sets
-------------------

The locked testbench runs unchanged on the patched RTL, all twelve runs of
``r8/design.json``, in the sign-off command's simulator (sign-off's bench
check, 16 of 16 items) and in the four-state simulator, and every run passes.
The workload run prints ``FIGURE symbol_cycles 3276`` and ``FIGURE
totals_latency_cycles 10``, against the limits of 3,300 and 12 cycles. The
twelve runs take 14.6 s together in sign-off's bench, against 9.0 s at four
sets.

Three runs measure eight distinct resources in one symbol by their schedules:
every set enabled, each on its own resource and its own PRB mask, with all
eight sets' SNAP registers read back and compared with the model.

.. list-table::
   :header-rows: 1

   * - Run
     - Symbols with eight distinct resources
     - Schedule
   * - workload
     - 8 of 8
     - set j of each window measures resource base + 8 h + j on mask 8 h + j
   * - masks
     - 7
     - set j of window w measures resource and mask 8 w + j
   * - backpressure
     - 18
     - set j measures resource 20 + j on mask j in every window

The random schedules of the reset and BIST runs reach such a symbol only by
chance, and the stream runs share four masks among the eight sets. Because
the bench prints no count of its own, ``make check-eight-sets`` runs the
workload inside a wrapper (``tests/eight_sets_tb.sv``) that takes the symbols
with eight distinct resources from the model and checks every SNAP register
read of them against it. It passes only when all 128 SNAP registers of the
eight sets of one such symbol match. It fails on a copy of the RTL in which
set 7 takes set 0's PRB enables, and on the stream run, whose sets share
masks (``make check-eight-sets-bad``).

The bench's shift run watches ``scan_out`` from 1,000 cycles into shift, a
figure set for gorzowa_cli's chains of at most 926 flops. The derivative's
chains hold up to 1,314, so on its routed netlist from an unknown start
``scan_out`` is still unknown at that cycle and the four-state run fails
(``make check-shift-final``, a listed miss). The same run from a random start
passes, and fails on a copy whose ``scan_out`` gates are held open
(``make check-shift-final-random`` and ``check-shift-final-random-bad``).

The shift workload's power is therefore taken in a variant of its own
(``signoff/power_shift_r8.toml``): the bench shifts for 2,400 cycles and power
is counted from cycle 1,400 (7,258 ns) to the end. The longest chain is full
at cycle 1,314 (6,828 ns), so the window holds the same 1,000 full-chain
cycles as gorzowa_cli's. ``make check-shift-window`` reads the bench's shift
figures and the run's window and fails on gorzowa_cli's window with chains of
1,314 flops (``check-shift-window-bad``). On D6 this variant gives 25.07 mW and
a drop of 0.25% on VDD and 0.31% on VSS (S21).

Size and power against the plan
-------------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Plan
     - Measured
     - Run
   * - Cells after synthesis
     - 80,000
     - 79,791, 21,028 registers
     - S21
   * - Standard cell area
     - 12,100 um2 synthesized
     - 12,155 um2 synthesized before the register port fix, 15,069 um2
       routed
     - ``runs/r8-trial.rst``, S21
   * - Placed cells, taps and fill left out
     - about 95,000
     - 95,790
     - S21
   * - Die
     - 254.8 x 182.0 um, 46,363 um2
     - 254.772 x 181.98 um, 46,363 um2
     - ``r8/config.mk``
   * - Power at SS, full rate
     - 110 to 120 mW
     - 93.6 mW as judged, 49.3 mW with each macro at 1.5 mW alone
     - S21
   * - Static drop at full rate
     - 2.6 to 3.2% with gorzowa_cli's grid
     - 2.58% and 2.23% with gorzowa_cli's grid (D1, S10); 1.40% and 1.54%
       with straps every 3.6 um (D6)
     - S10, S21
   * - Port skew, func at SS
     - at most 40 ps
     - 41.0 ps (24.3 ps at FF), which misses the 40 ps goal by 1.0 ps and
       meets the specification's 44.4 ps
     - S21

The plan scaled all of R10's power by the register count, the macros' share
with the rest. The 14 macros are the same in both designs and draw the same
65.24 mW as judged (44.24 mW from the kit's Liberty, nearly all of it their
clock pins, and 21.0 mW added at 1.5 mW each), so only the logic grew. It rose
from 24.26 mW on E4 to 28.32 mW on D6 (S20 and S21, ``power_e4_func.csv`` and
``power_d6_func.csv`` in ``runs/``). The four extra sets add 1.63 mW, and all
eight take 4.68 mW, 16.5% of the logic, at 0.58 mW a set. The register file,
whose flops have no clock gate, adds 1.47 mW, the clock tree and other logic
at the top 1.63 mW and the combiner 0.09 mW, while the lanes draw 0.91 mW
less. Power in the shift workload is given in the integration notes.
