First synthesis at eight sets
=============================

The derivative gorzowa_cli_r8 was synthesized from the released RTL with
only ``N_ACC`` = 8 (patch 01 of ``r8/patches``), with the synthesis script
as committed, the SS libraries of all three flavours and
``constraints/func.sdc``. The table sets it beside the released block's
synthesis of the same commit, and beside the derivative's netlist with all
three patches, from which its outline is fixed. Cell area is the LEF area of
the standard cells, without the 14 macros (11,387 um2).

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT share
     - Synthesis estimate
   * - gorzowa_cli, four sets
     - 57,842
     - 14,642
     - 8,669
     - 5.51%
     - met with 4 ps to spare
   * - eight sets, patch 01 only
     - 80,549
     - 21,019
     - 12,169
     - 5.80%
     - met with 3 ps to spare
   * - eight sets, patches 01 to 03
     - 80,267
     - 21,019
     - 12,155
     - 5.17%
     - met with 1 ps to spare

The count is within 0.4% of the plan's 80,000 cells, so the derivative's
planned size stands. By unit, in cells and um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - Four sets
     - Eight sets
     - Area, four sets
     - Area, eight sets
   * - accumulator sets
     - 9,715
     - 19,576
     - 1,526
     - 3,030
   * - lanes
     - 16,919
     - 16,906
     - 2,487
     - 2,493
   * - combiner
     - 6,913
     - 11,611
     - 1,103
     - 1,889
   * - register file
     - 9,238
     - 15,835
     - 1,305
     - 2,273
   * - mask unit
     - 3,695
     - 5,148
     - 587
     - 799
   * - filter
     - 4,647
     - 4,705
     - 803
     - 815
   * - estimate, Gold, ingest, BIST, stagger, top
     - 6,715
     - 6,768
     - 858
     - 870

Each set adds about 5,700 cells: 2,465 in the set, 1,175 of partial sums in
the combiner, 1,650 of schedule entries in the register file and 360 in the
mask unit. The lanes and the filter do not depend on the count.

Flops by scan group
-------------------

Registers were counted by unit in the netlist with patch 01 only, and each
unit was given the group that ``rtl/gorzowa_cli.sv`` clocks it from. Set j
takes group 4j/8, so G0 holds lane 0, sets 0 and 1 and, as constants, the
register file, the Gold generator and set 1's partial-sum ring.

.. list-table::
   :header-rows: 1

   * - Group
     - Released constants
     - Share
     - After patch 02
     - Share
   * - G0
     - 6,191
     - 29.5%
     - 5,596
     - 26.6%
   * - G1
     - 5,062
     - 24.1%
     - 5,062
     - 24.1%
   * - G2
     - 4,939
     - 23.5%
     - 5,085
     - 24.2%
   * - G3
     - 4,826
     - 23.0%
     - 5,275
     - 25.1%

G0 is over the 28% that the chain check allows. Lane 0, sets 0 and 1 and the
register file alone are 5,594 flops (26.6%) and have to stay in G0, so patch
02 moves set 1's ring (449 flops) to G3 and the Gold generator (146) to G2.
The derivative's first stitch (run R8-1) read G0 26.2%, G1 24.0%, G2 24.2%,
G3 25.1% and the reg_clk group 0.4%, with chains of 1,305 to 1,314 flops.
