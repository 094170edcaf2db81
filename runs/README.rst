Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - P1
     - first synthesis, 8 sets
     - placement
     - -60.2
     - -587.6
     - -5.7 (ideal clocks)
     - 17 edges (diagnostic)
     - not run
     - 25,761
   * - P2
     - 8 sets, registered enables
     - placement
     - -223.7
     - -2,570.3
     - -5.6 (ideal clocks)
     - 7 edges (diagnostic)
     - not run
     - 25,775
   * - P3
     - same, reset bounds in the flow constraints
     - placement, stitching
     - -117.3
     - -1,194.0
     - -5.5 (ideal clocks)
     - not run
     - not run
     - 25,801
   * - R1
     - 8 sets, stitched
     - clock tree, global route; detailed route stopped (DRT-0073)
     - 0.0 at global route, all modes
     - 0.0
     - 0.0
     - none reported
     - not reached
     - not recorded
   * - P4
     - current RTL, four sets (55,862 cells)
     - placement, stitching
     - -0.16
     - -0.16
     - -6.5 (ideal clocks)
     - not run
     - not run
     - 21,336
   * - R2
     - P4, macros on the M4 track pitch
     - detailed route
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 20 (router)
     - 21,885
   * - R3
     - P4, RAM rows 0.96 um apart, bump straps within the core
     - detailed route, fill, GDS
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 21,889
   * - R4
     - stagger lines of 19 cells and a trim, M8 over the whole core, port
       buffers, slew margin
     - detailed route, fill, GDS; sign-off S2
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router); 0 (S2 DRC)
     - 21,865
   * - R5
     - R4 with the M9 mesh, core outputs in shift against the pin
     - detailed route, fill, GDS
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 21,913
   * - R6
     - R5 with the core outputs in shift from the mean arrival again
     - detailed route, fill, GDS; sign-off S3
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 21,895
   * - R7
     - R6 with twice the M6 to M8 stacks and 25% slew margin at global route
     - detailed route, fill, GDS; sign-off S4
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 21,909
   * - E7
     - ECO stage on the routed database of R7, in a scratch folder
     - ECO repair and route
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 21,909
   * - R8
     - R7 with design repair on the scan enable tree (test pins free), the
       ECO stage, bumps registered to the die centre
     - detailed route, ECO, fill, GDS; sign-off S5, S6
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 21,912

Area is the placed design area with the macros (11,387 um2). Timing of the
placements is at SS with estimated wires and 5% derates; routed timing is the
flow's own extraction in all three modes at SS and FF, before sign-off.

E7 counted 25 pins over Liberty's slew limit at SS on the scan enable tree
with the test pins free, repaired them with 3 cells and rerouted 6 nets, and
left none. R8 had none to repair, since design repair at global route now
sees that tree.

Records: ``sizing.rst`` (accumulator set count), ``placement-first.rst``
(P1 to P3), ``route-first.rst`` (R1 to R3), ``signoff-first.rst``
(sign-off runs S1 to S4 on R3, R4, R6 and R7), ``signoff-second.rst`` (S5 and
S6 on R8). The layout pictures are ``place.png`` (placement of P4) and
``final.png`` (R8).
