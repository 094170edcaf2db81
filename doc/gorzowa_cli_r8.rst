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
page 3 groups, 24 masks. Totals latency does not depend on the set count.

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
brings G0 lower. The stitch of the first layout reads G0 26.2%, G1 24.0%,
G2 24.2%, G3 25.1% and the ``reg_clk`` flops 0.4%, in 16 chains of 1,305 to
1,314 flops.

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
(``make check-shift-final-random`` and ``check-shift-final-random-bad``). The
shift workload's power window, which starts at the same cycle, therefore
opens about 310 cycles before the longest chain is full.
