DRC coverage
============

On ASAP7 the sign-off command runs the flow's KLayout deck on a sample of the
die's 10 um windows, 36 or a fifth of them, whichever is more, and draws
another sample with ``--seed``. One sign-off run therefore checks 82 of the
408 windows of gorzowa_cli's die. The RAMs have no layout in the kit, so the
deck sees each as its LEF pins and obstructions. We ran ``signoff run --only drc`` again on
the handed-off layouts, each run with its own output folder, and listed the
windows that each run checked (``scripts/drc_windows.py``, written to
``drc_windows_e2.csv`` and ``drc_windows_d4.csv`` beside this record).

The router's own check covers the whole die of every layout: detailed routing
and the ECO route ended with 0 violations on R10 and E2 (route, ECO and margin
ECO logs) and on D4.

Layouts E4 and D6
-----------------

The layouts of the mask commit's reset fix (``commit-reset-fix.rst``) were
sampled afresh: the command's own sample in S20 and S21 and seeds 2 to 6 on
each, every run with its own output folder, in the development checkout that
built them. ``make drc-windows`` wrote ``drc_windows_e4.csv`` and
``drc_windows_d6.csv``, and ``make drc-map`` the maps ``drc_map_e4`` and
``drc_map_d6``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Runs
     - Result
     - Windows checked
     - Never checked: logic, fill and taps only, wires over a RAM, RAM only
   * - E4
     - S20, seeds 2 to 6
     - PASS, 0 violations in each
     - 228 of 408
     - 82, 23, 65, 10
   * - D6
     - S21, seeds 2 to 6 (seed 6 not counted)
     - PASS, 0 violations in each
     - 254 of 494
     - 127, 24, 81, 8

Seeds 2 to 6 added 52, 40, 21, 13 and 20 windows on E4, and seeds 2 to 5 added
63, 45, 27 and 20 on D6, so the stopping rule of four runs in a row without a
new window was not met. D6's seed 6 passed with 0 violations, but
``scripts/drc_windows.py`` refused its window layouts (``99 layouts map to 98
windows``): the script places a window by the extent of its shapes, and two
of that run's layouts fell in one window. Its windows are therefore not in the
list or the map. Detailed routing and the ECO routes of R12, E4 and D6 ended
with 0 violations over the whole die.

Layouts E3 and D5
-----------------

The layouts of the register port's reset fix (``reset-fix.rst``) were
sampled afresh, since their cells and wires moved: the command's own sample
in S18 and S19 and seeds 2 to 8 on each, every run with its own output
folder, in the development checkout that built them. ``make drc-windows``
wrote ``drc_windows_e3.csv`` and ``drc_windows_d5.csv``, and ``make
drc-map`` the maps ``drc_map_e3`` and ``drc_map_d5``.

.. list-table::
   :header-rows: 1

   * - Layout
     - Runs
     - Result
     - Windows checked
     - Never checked: logic, fill and taps only, wires over a RAM, RAM only
   * - E3
     - S18, seeds 2 to 8
     - PASS, 0 violations in each
     - 244 of 408
     - 67, 23, 68, 6
   * - D5
     - S19, seeds 2 to 8
     - PASS, 0 violations in each
     - 296 of 494
     - 85, 28, 78, 7

Seeds 2 to 8 added 53, 41, 16, 15, 19, 13 and 5 windows on E3 and 64, 44,
26, 19, 24, 14 and 6 on D5, so the stopping rule of four runs in a row
without a new window was not met. Detailed routing and the ECO routes of R11, E3 and D5 ended with 0
violations over the whole die.

gorzowa_cli, E2
---------------

Eight runs on E2 as rebuilt from the release 1.1 code, byte for byte equal to
release 1.1's DEF: the command's own sample (no seed, the windows of S9) and
seeds 2 to 8.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Result
     - Markers in stock rules, not judged
   * - default
     - 82 of 408
     - PASS, 0 violations
     - 65,005
   * - seed 2
     - 82
     - PASS, 0 violations
     - 64,527
   * - seed 3
     - 82
     - PASS, 0 violations
     - 64,591
   * - seed 4
     - 82
     - PASS, 0 violations
     - 63,415
   * - seed 5
     - 82
     - PASS, 0 violations
     - 63,294
   * - seed 6
     - 82
     - PASS, 0 violations
     - 65,129
   * - seed 7
     - 82
     - PASS, 0 violations
     - 63,155
   * - seed 8
     - 82
     - PASS, 0 violations
     - 62,831

Together the eight runs covered 245 of the 408 windows (60%) with no
violation. The other 163 windows were not checked by the deck.

gorzowa_cli_r8, D4
------------------

Four runs on the derivative's handed-off layout D4, in the clean checkout
that built it: the command's own sample in S12 and seeds 2 to 4. Its die has
494 windows, of which each run checks 99.

.. list-table::
   :header-rows: 1

   * - Run
     - Windows
     - Result
     - Markers in stock rules, not judged
   * - default (S12)
     - 99 of 494
     - PASS, 0 violations
     - 108,027
   * - seed 2
     - 99
     - PASS, 0 violations
     - 109,254
   * - seed 3
     - 99
     - PASS, 0 violations
     - 106,473
   * - seed 4
     - 99
     - PASS, 0 violations
     - 109,551

Together they covered 237 of the 494 windows (48%) with no violation, and
257 windows were not checked by the deck. Detailed routing and the ECO route
of D4 ended with 0 violations over the whole die.

Further seeds
-------------

We then ran further seeds on both layouts, each run with its own output
folder and beside the release 2.1 build, until four runs in a row added no
window or the session's time ran out. The layouts were those of an earlier
build in the same session, whose E2 and D4 DEF and GDS carry the digests of
``manifest-2.1.csv``. ``make drc-windows`` added each run's windows to the
lists, and every run passed with 0 violations.

E2 took seeds 9 to 26 and D4 seeds 5 to 19. Neither reached four runs in a
row without a new window before the session's time ran out: E2's last four
seeds added 4, 4, 1 and 2 windows, and D4's 4, 4, 1 and 3. The stopping rule
is therefore not met, and further seeds would still find windows.

.. list-table::
   :header-rows: 1

   * - Layout and seed
     - Windows
     - New
     - Checked in all
     - Markers in stock rules, not judged
   * - E2 seed 9
     - 82
     - 6
     - 251
     - 63,885
   * - E2 seed 10
     - 82
     - 9
     - 260
     - 62,313
   * - E2 seed 11
     - 82
     - 6
     - 266
     - 63,340
   * - E2 seed 12
     - 82
     - 3
     - 269
     - 64,041
   * - E2 seed 13
     - 82
     - 2
     - 271
     - 61,676
   * - E2 seed 14
     - 82
     - 4
     - 275
     - 63,404
   * - E2 seed 15
     - 82
     - 1
     - 276
     - 65,445
   * - E2 seed 16
     - 82
     - 2
     - 278
     - 63,471
   * - E2 seed 17
     - 82
     - 1
     - 279
     - 64,917
   * - E2 seed 18
     - 82
     - 3
     - 282
     - 64,049
   * - E2 seed 19
     - 82
     - 4
     - 286
     - 60,125
   * - E2 seed 20
     - 82
     - 1
     - 287
     - 65,468
   * - E2 seed 21
     - 82
     - 1
     - 288
     - 62,562
   * - E2 seed 22
     - 82
     - 4
     - 292
     - 64,074
   * - E2 seed 23
     - 82
     - 4
     - 296
     - 62,276
   * - E2 seed 24
     - 82
     - 4
     - 300
     - 64,039
   * - E2 seed 25
     - 82
     - 1
     - 301
     - 63,092
   * - E2 seed 26
     - 82
     - 2
     - 303
     - 66,001

.. list-table::
   :header-rows: 1

   * - Layout and seed
     - Windows
     - New
     - Checked in all
     - Markers in stock rules, not judged
   * - D4 seed 5
     - 99
     - 16
     - 253
     - 110,354
   * - D4 seed 6
     - 99
     - 24
     - 277
     - 111,903
   * - D4 seed 7
     - 99
     - 11
     - 288
     - 106,470
   * - D4 seed 8
     - 99
     - 8
     - 296
     - 108,647
   * - D4 seed 9
     - 99
     - 10
     - 306
     - 109,684
   * - D4 seed 10
     - 99
     - 8
     - 314
     - 109,572
   * - D4 seed 11
     - 99
     - 4
     - 318
     - 109,546
   * - D4 seed 12
     - 99
     - 5
     - 323
     - 111,692
   * - D4 seed 13
     - 99
     - 7
     - 330
     - 110,087
   * - D4 seed 14
     - 99
     - 5
     - 335
     - 108,163
   * - D4 seed 15
     - 99
     - 0
     - 335
     - 108,867
   * - D4 seed 16
     - 99
     - 4
     - 339
     - 107,439
   * - D4 seed 17
     - 99
     - 4
     - 343
     - 110,020
   * - D4 seed 18
     - 99
     - 1
     - 344
     - 112,896
   * - D4 seed 19
     - 99
     - 3
     - 347
     - 107,770

All runs together checked 303 of E2's 408 windows (74%) and 347 of D4's 494
(70%), with no violation. The other 105 and 147 windows were never checked by
the deck. The router's own check, which ended with 0 violations on both
layouts, is all that covers them.

What the windows hold
---------------------

``make drc-map`` classes every window of the handed-off DEF by what it
holds, first match first: logic cells, fill and tap cells only, signal wires
over a RAM, RAM area only, signal wires only, supply grid only. The tables
list each window with its class and how many runs checked it
(``drc_map_e2.csv``, ``drc_map_d4.csv``), and the maps show them.

.. list-table::
   :header-rows: 1

   * - Class
     - E2 windows
     - E2 never checked
     - D4 windows
     - D4 never checked
   * - Logic cells
     - 303
     - 32
     - 374
     - 43
   * - Fill and tap cells only
     - 26
     - 13
     - 29
     - 26
   * - Signal wires over a RAM
     - 73
     - 55
     - 86
     - 73
   * - RAM area only
     - 6
     - 5
     - 5
     - 5
   * - Signal wires only, or grid only
     - 0
     - 0
     - 0
     - 0

Filler fills every row after routing, so every window holds a cell or a RAM,
and the last two classes are empty. Most windows never checked lie over the
twelve estimate RAMs in the north half, over the mask RAM on the south edge
and, as RAM area only, over the filter RAM on the east edge, whose M5 to M7
bus wiring and M8 and M9 grid crossings the deck has therefore not seen. The
logic-cell windows never checked lie mostly in the channels between the
estimate RAMs, where the clock root sits, and beside the RAMs. The runs
checked the windows dense in logic most often: all of E2's windows that are
more than half logic were checked within the first eight runs, so the deck's
sample, not the layout, sets which windows stay open.

.. image:: drc_map_e2.png
   :width: 600px
   :alt: E2's DRC windows, checked ones in grey, never checked ones coloured by what they hold

.. image:: drc_map_d4.png
   :width: 600px
   :alt: D4's DRC windows, checked ones in grey, never checked ones coloured by what they hold

Windows never checked
---------------------

By (column, row), column 0 and row 0 at the die's south-west corner.

E2:

* cells (32): (0, 0), (1, 1), (2, 1), (4, 12), (5, 8), (6, 15), (7, 9), (7, 10), (7, 13), (7, 14), (9, 8), (10, 8), (11, 13), (12, 9), (12, 12), (12, 13), (12, 14), (13, 0), (13, 1), (17, 10), (17, 11), (17, 12), (19, 0), (19, 8), (19, 11), (19, 13), (19, 16), (20, 12), (22, 2), (22, 5), (22, 6), (22, 7)
* fill and taps only (13): (0, 1), (0, 14), (1, 15), (2, 0), (2, 15), (2, 16), (19, 12), (21, 16), (22, 0), (22, 1), (23, 0), (23, 1), (23, 16)
* signal wires over a macro (55): (5, 9), (5, 10), (5, 11), (5, 12), (5, 13), (5, 14), (5, 15), (5, 16), (8, 9), (8, 10), (8, 11), (8, 12), (8, 14), (8, 15), (8, 16), (9, 9), (9, 10), (9, 11), (9, 13), (9, 14), (9, 15), (9, 16), (10, 9), (10, 10), (10, 12), (10, 15), (10, 16), (11, 2), (12, 1), (12, 2), (12, 3), (13, 9), (13, 10), (13, 11), (13, 12), (13, 15), (13, 16), (14, 9), (14, 10), (14, 11), (14, 13), (14, 15), (14, 16), (15, 9), (15, 10), (15, 11), (15, 12), (15, 14), (15, 16), (18, 11), (18, 12), (18, 14), (18, 15), (18, 16), (23, 5)
* macro area only (5): (23, 6), (23, 7), (23, 9), (23, 10), (23, 11)

D4:

* cells (43): (0, 0), (0, 10), (0, 16), (3, 17), (5, 0), (5, 10), (5, 13), (7, 14), (8, 10), (8, 11), (8, 12), (8, 14), (8, 15), (8, 16), (8, 17), (12, 12), (12, 13), (12, 14), (12, 15), (13, 10), (13, 11), (13, 13), (13, 17), (14, 0), (14, 1), (18, 9), (18, 11), (18, 14), (18, 16), (18, 18), (20, 7), (20, 9), (20, 11), (20, 14), (20, 15), (20, 16), (23, 18), (24, 5), (24, 6), (24, 7), (24, 9), (24, 13), (24, 17)
* fill and taps only (26): (0, 17), (0, 18), (1, 17), (1, 18), (2, 0), (2, 17), (2, 18), (3, 0), (3, 18), (4, 0), (7, 13), (17, 11), (17, 12), (18, 12), (18, 13), (18, 15), (20, 10), (20, 12), (20, 13), (22, 0), (23, 0), (24, 0), (24, 18), (25, 0), (25, 1), (25, 18)
* signal wires over a macro (73): (6, 10), (6, 11), (6, 12), (6, 13), (6, 14), (6, 15), (6, 16), (6, 17), (6, 18), (9, 10), (9, 11), (9, 13), (9, 14), (9, 15), (9, 16), (9, 17), (9, 18), (10, 10), (10, 12), (10, 15), (10, 16), (10, 17), (10, 18), (11, 10), (11, 11), (11, 12), (11, 13), (11, 14), (11, 15), (11, 16), (11, 17), (11, 18), (12, 0), (12, 1), (12, 2), (12, 3), (12, 4), (13, 0), (13, 1), (13, 2), (13, 3), (13, 4), (14, 10), (14, 11), (14, 13), (14, 14), (14, 15), (14, 16), (14, 17), (14, 18), (15, 10), (15, 11), (15, 12), (15, 14), (15, 16), (15, 17), (15, 18), (16, 10), (16, 13), (16, 14), (16, 15), (16, 17), (16, 18), (19, 11), (19, 12), (19, 13), (19, 14), (19, 16), (19, 17), (19, 18), (25, 6), (25, 12), (25, 13)
* macro area only (5): (25, 7), (25, 8), (25, 9), (25, 10), (25, 11)
