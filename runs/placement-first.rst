First placements of the full netlist
====================================

The flow was brought up on the first synthesized netlists, at eight
accumulator sets, before the bench passed. Each run went from the floorplan
to detailed placement in about 25 s with four threads. Timing is at SS with
placement wire estimates, 5% derates and ideal clocks, so hold figures mean
little before the tree.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (ps)
     - WNS clk to clk (ps)
     - TNS (ps)
     - Cell area (um2)
     - Utilization
   * - P1
     - first synthesis
     - -60.2
     - -51.3
     - -587.6
     - 25,761
     - 57%
   * - P2
     - RTL with registered-enable changes
     - -223.7
     - -56.8
     - -2,570.3
     - 25,775
     - 57%
   * - P3
     - same RTL, constraints with reset bounds
     - -117.3
     - -32.0
     - -1,194.0
     - 25,801
     - 57%

In P2 the worst paths ran from ``rst_n`` through the test-mode bypass of the
core reset synchronizer, which the flow's constraints bounded to one core
cycle, and from the synchronized core reset into the next-state logic of
about 21,000 synchronously reset registers:

::

  u_core_reset.stage2/QN -> u_estimate.prep_phase[0]/D    -56.8 ps
  rst_n -> u_regs.core_rdata[5]                           -103.4 ps (24 cells)

In P3 the worst paths were the reset pin into the handshake outputs and the
tone index decoded straight from ``tone_tuser``:

::

  rst_n -> rpt_valid                       -117.3 ps
  rst_n -> u_regs read data                 -95.1 ps
  tone_tuser -> u_ingest, u_mask            -32.0 ps

The fixes that followed are RTL changes: registered copies of the core reset
per unit, registered port inputs ahead of the ingest, estimate and report
control, and per-set copies of the symbol-start clear.

Stitching on P2 gave 16 chains of 1,293 to 1,354 flops (4.7% spread) with
12 lockup latches. The floorplan check failed on the group shares (G0 30.7%,
G1 17.9%), which the clock assignment in the RTL decides.

Not run at this point: the clock tree, routing, equivalence of the placed
netlist and IR drop.
