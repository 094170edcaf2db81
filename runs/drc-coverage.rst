DRC coverage
============

On ASAP7 the sign-off command runs the flow's KLayout deck on a sample of the
die's 10 um windows, 36 or a fifth of them, whichever is more, and draws
another sample with ``--seed``. One sign-off run therefore checks 82 of the
408 windows of gorzowa_cli's die. We ran ``signoff run --only drc`` again on
the handed-off layouts, each run with its own output folder, and listed the
windows that each run checked (``scripts/drc_windows.py``, written to
``drc_windows_e2.csv`` and ``drc_windows_d4.csv`` beside this record).

The router's own check covers the whole die of every layout: detailed routing
and the ECO route ended with 0 violations on R10 and E2 (route, ECO and margin
ECO logs) and on D4.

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
