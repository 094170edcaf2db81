Accumulator set count from trial synthesis
==========================================

The first full synthesis, at the planned eight accumulator sets, came to
80,385 cells against a plan of about 50,000. The sets are the one parameter
that moves the size, so we synthesized the same RTL at four, six and twelve
sets as well. Each trial used the synthesis script as committed, the SS
libraries of all three flavours and ``constraints/func.sdc``, with only
``N_ACC`` changed in a copy of ``rtl/cli_pkg.sv``.

.. list-table::
   :header-rows: 1

   * - N_ACC
     - Cells
     - Registers
     - Cell area (um2)
     - Sets
     - Combiner
     - Register file
     - SLVT share
   * - 4
     - 57,686
     - 14,985
     - 19,949
     - 10,113
     - 6,815
     - 7,641
     - 4.1%
   * - 6
     - 69,221
     - 18,108
     - 21,686
     - 15,361
     - 9,228
     - 10,742
     - 4.5%
   * - 8
     - 80,385
     - 21,249
     - 23,392
     - 20,171
     - 11,896
     - 13,463
     - 7.4%
   * - 12
     - 103,584
     - 27,512
     - 26,866
     - 30,322
     - 16,753
     - 19,961
     - 7.2%

Each set costs about 5,700 cells: 2,500 in the set itself, 1,250 of partial
sums in the combiner and 1,500 of schedule entries in the register file.
The lanes (18,500) and the filter (4,500) do not depend on the count.

We set ``N_ACC`` to 4, the count nearest 50,000 cells. The engine then
measures up to four resources in any one symbol, and a slot can still hold
more resources on different symbols through the schedule table. The cell
area figures come from synthesis at SS before placement and are estimates.
