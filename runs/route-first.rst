First routes
============

R1 to R3 took the stitched design through the clock tree and routing. R1 ran
on the eight-set netlist, R2 and R3 on the current four-set RTL (placement
P4). Each routed run takes about 8 minutes from the floorplan with four
threads, and 8 for detailed routing.

R1: pins off the tracks
-----------------------

Detailed routing stopped before its first iteration:

::

  [ERROR DRT-0073] No access point for ... (1,935 macro pins)

The RAMs were placed at exact positions on the site grid, which put their M4
pins between M4 tracks. The floorplan now puts every RAM row on the M4 pitch
(0.048 um) and makes the core height a multiple of 2.16 um, so that the north
RAMs stay flush with the core edge. The floorplan stage checks that every
macro signal pin lies on an M4 track.

R2: twenty violations
---------------------

R2 routed with 20 violations left after the router's last iteration:

::

  Metal Spacing  M4  6   net rd_out[0] of a page 0 RAM against the page 1 RAM below
  Min Step       M8  14  VDD and VSS at x = 231.984 um, the core's east edge

The lowest pin of a page 0 RAM lies 48 nm above its bottom edge, and the page
1 RAM abutted it, so the pin's wire stood within the wide-metal spacing of the
lower RAM's M4 obstruction. The M8 steps came from the V8 arrays of an M9
bump strap that ran past the east end of the M8 straps. The RAM rows now stand
0.96 um apart (no row fits in the gap), and bump straps are kept over the
core, so the east strap of the easternmost pads is left out.

R3: clean route
---------------

The stitch of R3 first failed because a synchronizer's second stage had been
taken as the only tail flop of chain 15, which then ended on a G3 flop. Second
stages are no longer taken for heads and tails.

.. list-table::
   :header-rows: 1

   * - Figure
     - R2
     - R3
   * - Router violations
     - 20
     - 0
   * - Setup and hold WNS, all modes, SS and FF (flow extraction)
     - 0.0 ps
     - 0.0 ps
   * - Hold buffers
     - 5,007 (3.95% of cell area)
     - 4,882 (3.87%)
   * - Chains
     - 905 to 926 flops
     - 904 to 927 flops (2.5%)
   * - Clock insertion at SS
     - 304 to 408 ps
     - 292 to 397 ps

Global routing reported no overflow before repair in either run. Sign-off on
R3 is recorded in ``signoff-first.rst``.
