Power breakdown
===============

Sign-off's power check runs the bench's workload on the routed netlist with
its extracted parasitics and adds each macro's ``power.macro_mw`` to the power
that the kit's fakeram Liberty already gives that macro. We split the power of
the release 2.1 build's sign-off runs of both handed-off layouts with
``scripts/power_breakdown.py`` (``make power-breakdown``), which reads each
run's ``report.json`` and ``power/instances.tsv``. The tables per unit are
``power_e2_func.csv``, ``power_e2_shift.csv``, ``power_d4_func.csv`` and
``power_d4_shift.csv`` beside this record.

The runs are S16 (whole sign-off of E2) with its shift variant, and S17
(whole sign-off of D4) with the derivative's shift variant, whose window
opens at cycle 1,400 once the longest chain is full
(``signoff/power_shift_r8.toml``). S16 and S17 give the same power as S14 and
S15 of release 2.0 at full rate and in E2's shift variant.

Macros
------

The fakeram Liberty charges 1.345 pJ on each edge of a macro's clock pin,
whatever the access, and 0.129 mW of leakage. The block clocks its 14 RAMs
every cycle, so each draws 3.16 mW from Liberty at full rate (3.03 mW of it
the clock pin at 1.125 GHz) and 0.67 mW in shift at 200 MHz. The runs then add
the specification's 1.5 mW (full rate) or 0.1 mW (shift) a macro on top. The
power that sign-off judges, and the static drop computed from it, therefore
carry each macro at 4.66 mW at full rate and 0.77 mW in shift.

By kind
-------

.. list-table::
   :header-rows: 1

   * - mW
     - E2 full rate (S16)
     - E2 shift (S16 variant)
     - D4 full rate (S17)
     - D4 shift (S17 variant)
   * - Power judged by sign-off
     - 88.73
     - 20.99
     - 93.79
     - 25.70
   * - Logic
     - 23.49
     - 10.19
     - 28.55
     - 14.90
   * - of which sequential
     - 11.88
     - 5.08
     - 14.15
     - 7.26
   * - of which combinational
     - 7.05
     - 3.81
     - 8.54
     - 5.58
   * - of which clock tree
     - 4.55
     - 1.31
     - 5.86
     - 2.07
   * - Macros from Liberty (14)
     - 44.24
     - 9.39
     - 44.24
     - 9.40
   * - Macros from ``power.macro_mw``
     - 21.00
     - 1.40
     - 21.00
     - 1.40
   * - Leakage, of which macros
     - 2.39, 1.80
     - 2.34, 1.80
     - 2.91, 1.80
     - 2.81, 1.80
   * - Block with each macro at the specification's figure alone (derived)
     - 44.49
     - 11.59
     - 49.55
     - 16.30

The derived row is the logic of the named run plus 14 times 1.5 mW (full
rate) or 0.1 mW (shift). It is not a run of its own.

By unit
-------

Logic power at full rate, from ``instances.tsv``, with the flip-flop cells
of each unit. Clock buffers and cloned
clock gates whose names carry a unit are counted in that unit, and the rest
of the tree under "clock tree at the top".

.. list-table::
   :header-rows: 1

   * - Unit
     - Flops E2
     - E2 (S16), mW
     - Flops D4
     - D4 (S17), mW
   * - Lanes (4)
     - 3,432
     - 9.94
     - 3,432
     - 9.23
   * - Clock tree at the top
     -
     - 4.01
     -
     - 4.77
   * - Accumulator sets (4 or 8)
     - 2,944
     - 2.89
     - 5,888
     - 5.27
   * - Register file (``u_regs``)
     - 1,911
     - 2.03
     - 3,255
     - 3.52
   * - Hold buffers
     -
     - 0.82
     -
     - 0.96
   * - Other top-level logic
     -
     - 0.76
     -
     - 1.54
   * - Estimate logic
     - 1,056
     - 0.94
     - 1,056
     - 0.94
   * - Filter logic
     - 1,571
     - 0.68
     - 1,572
     - 0.71
   * - Combiner
     - 2,271
     - 0.49
     - 4,180
     - 0.63
   * - Mask logic
     - 947
     - 0.37
     - 1,084
     - 0.42
   * - Ingest, Gold, BIST, stagger, reset
     - 458
     - 0.56
     - 476
     - 0.56
   * - Logic in all
     - 14,590
     - 23.49
     - 20,943
     - 28.55

The derivative's logic is 5.06 mW above E2's. The four extra sets add
2.38 mW (0.66 mW a set, against 0.72 mW in E2), the larger register file
1.49 mW, the clock tree at the top and other top-level logic 1.55 mW, and the
combiner 0.14 mW, while the lanes draw 0.71 mW less. The sets take 18.5% of
the derivative's logic at full rate and 26.4% (3.94 mW) in shift. The macros
are the same 14 in both designs and draw the same 65.24 mW.

Idle consumers
--------------

* The RAM clocks. Every macro's clock pin is driven each cycle, idle or not,
  which is 42.4 mW of the full-rate figure in the kit's model (14 times
  3.03 mW). What the chip's own RAMs draw on an idle clock edge decides how
  much of this is real.
* The register file. ``u_regs`` has 1,911 flops and no clock gate, and its
  flops draw 1.96 mW at full rate in S16, although they change only on a
  register write. In D4 it has 3,255 flops drawing 3.35 mW. The RTL is
  frozen, so this stays as a weakness.
* Hold buffers, 0.82 mW in E2 and 0.96 mW in D4.

What was not run
----------------

Power comes from one workload each, without glitches, at SS, through the
kit's typical-only fakeram views, so every figure here is an estimate. No run
was made with ``power.macro_mw`` set to zero; the derived row replaces that
run by arithmetic on the named run's figures.

Layouts E3 and D5
-----------------

The same split of S18 (whole sign-off of E3) and S19 (whole sign-off of D5)
and their shift variants, after the register port's reset fix
(``reset-fix.rst``), is in ``power_e3_func.csv``, ``power_e3_shift.csv``,
``power_d5_func.csv`` and ``power_d5_shift.csv`` (``make power-breakdown
E3_RUN=S18 D5_RUN=S19``). Each macro draws the same 3.16 mW from Liberty at
full rate and 0.67 mW in shift as before.

.. list-table::
   :header-rows: 1

   * - mW
     - E3 full rate (S18)
     - E3 shift (S18 variant)
     - D5 full rate (S19)
     - D5 shift (S19 variant)
   * - Power judged by sign-off
     - 89.89
     - 21.52
     - 93.07
     - 24.95
   * - Logic
     - 24.64
     - 10.72
     - 27.83
     - 14.16
   * - of which sequential, combinational, clock tree
     - 12.00, 7.92, 4.72
     - 5.16, 4.23, 1.33
     - 14.22, 7.56, 6.05
     - 7.29, 4.79, 2.08
   * - Macros from Liberty and from ``power.macro_mw``
     - 44.24, 21.00
     - 9.40, 1.40
     - 44.24, 21.00
     - 9.39, 1.40
   * - Block with each macro at the specification's figure alone (derived)
     - 45.64
     - 12.12
     - 48.83
     - 15.56

The lanes take 10.08 mW of E3's logic at full rate and 9.15 mW of D5's, the
accumulator sets 3.18 mW (four) and 4.81 mW (eight), and the register file
2.06 mW (1,920 flops) and 3.50 mW (3,264 flops), still without a clock gate.

Layouts E4 and D6
-----------------

The same split of S20 (whole sign-off of E4) and S21 (whole sign-off of D6)
and their shift variants, after the mask commit reset fix
(``commit-reset-fix.rst``), is in ``power_e4_func.csv``,
``power_e4_shift.csv``, ``power_d6_func.csv`` and ``power_d6_shift.csv``
(``make power-breakdown E4_RUN=S20 D6_RUN=S21``). Each macro draws the same
3.16 mW from Liberty at full rate and 0.67 mW in shift as before.

.. list-table::
   :header-rows: 1

   * - mW
     - E4 full rate (S20)
     - E4 shift (S20 variant)
     - D6 full rate (S21)
     - D6 shift (S21 variant)
   * - Power judged by sign-off
     - 89.50
     - 21.19
     - 93.55
     - 25.07
   * - Logic
     - 24.26
     - 10.40
     - 28.32
     - 14.27
   * - of which sequential, combinational, clock tree
     - 11.97, 7.48, 4.81
     - 5.13, 3.95, 1.32
     - 14.18, 7.71, 6.43
     - 7.25, 4.84, 2.18
   * - Macros from Liberty and from ``power.macro_mw``
     - 44.24, 21.00
     - 9.39, 1.40
     - 44.24, 21.00
     - 9.40, 1.40
   * - Block with each macro at the specification's figure alone (derived)
     - 45.26
     - 11.80
     - 49.32
     - 15.67

The lanes take 10.13 mW of E4's logic at full rate and 9.23 mW of D6's, the
accumulator sets 3.05 mW (four) and 4.68 mW (eight), and the register file
2.02 mW (1,920 flops) and 3.49 mW (3,264 flops), still without a clock gate.
The eight reset copies, instances of their own since the fix
(``u_regs_reset`` and the others), are separate rows and draw 0.01 mW
together.
