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
   * - R9a
     - RTL frozen at 630be45 (window status change), fixed outline
       235.116 x 167.94 um, edge straps on M9
     - placement, clock tree, detailed route
     - -82.4 placed (read path into the register port, ideal clocks); 0.0 routed
     - -310.9 placed
     - -8.4 SS, -17.2 FF in func, report outputs (59)
     - none
     - 0 (router)
     - 21,549 placed
   * - R9b
     - R9a, groups balanced to the latest group on the stagger's functional
       input
     - clock tree (stopped)
     - 0.0
     - 0.0
     - -8.6 FF in func, tone input registers now late
     - not run
     - not run
     - not recorded
   * - R9c
     - R9a, groups balanced to the mean of all registers
     - detailed route
     - 0.0
     - 0.0
     - -4.8 FF in func, report outputs (46)
     - none
     - 0 (router)
     - 22,152
   * - R9d
     - R9c, a clock buffer ahead of every early port register
     - clock tree (stopped)
     - -82.0 in shift at SS, report outputs at the pin
     - -3,586.8
     - 0.0
     - not run
     - not run
     - not recorded
   * - R9e
     - R9a, groups balanced by their port registers, early input registers
       buffered, hold repair in the ECO stage
     - detailed route, ECO, fill, GDS
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0 after the ECO (-0.9 FF in capture before it)
     - none
     - 0 (router, ECO)
     - 22,194
   * - R10
     - Release build of commit 21ef1af from a clean checkout: R9e with the
       stagger's own nets kept out of the tree
     - detailed route, ECO, fill, GDS; sign-off S7
     - 0.0 all modes (flow extraction); S7 0.0 (a latch's borrowed time)
     - 0.0
     - 9.3 ps at FF in shift (S7)
     - none
     - 0 (router, ECO)
     - 22,155
   * - E1a
     - R10, margin ECO with buffers ahead of the early G3 leaves
     - ECO route (scratch)
     - -65.4 in shift at SS, -3.4 in func (ECO's extraction)
     - -2,827.4 in shift
     - 0.0
     - none
     - 0 (router)
     - 22,243
   * - E1b
     - R10, margin ECO spreading only shared rail segments, hold margin 5 ps
     - ECO route (scratch)
     - 0.0 all modes (ECO's extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 22,168
   * - E1
     - R10, margin ECO of the first release 1.1 build (commit cdb23ae)
     - ECO route, fill, GDS; sign-off S8
     - 0.0 all modes (ECO's extraction); S8 0.0 (a latch's borrowed time)
     - 0.0
     - 9.1 ps at FF in shift (S8)
     - none
     - 0 (router)
     - 22,156
   * - E2
     - R10, margin ECO of release 1.1: E1 with the G3 delay line made LVT and
       lengthened (``make eco-final``)
     - ECO route, fill, GDS; sign-off S9
     - 0.0 all modes (ECO's extraction); S9 0.0 (a latch's borrowed time)
     - 0.0
     - 9.1 ps at FF in shift (S9)
     - none
     - 0 (router)
     - 22,156
   * - D1
     - gorzowa_cli_r8, eight sets, patches 01 to 03, grid straps every 5.4 um
     - ECO stage, GDS; sign-off S10
     - 0.0 all modes (flow extraction); S10 0.0
     - 0.0
     - 10.0 ps (S10)
     - none
     - 0 (router)
     - 26,610
   * - D2
     - D1 with M5 and M6 straps every 3.6 um, trial of the grid and of the
       first late port register step
     - ECO stage, GDS; sign-off power and IR only
     - 0.0 all modes; -1.0 ps hold at FF in the flow's extraction
     - 0.0
     - -1.0 ps (flow)
     - none
     - 0 (router)
     - 26,693
   * - D3
     - D2's grid, late port registers read in func and capture
     - ECO stage, GDS; sign-off S11
     - 0.0 all modes; S11 0.0
     - 0.0
     - 8.6 ps at FF in shift (S11)
     - none
     - 0 (router)
     - 26,657
   * - D4
     - D3 with the emptied clock buffer removed, built from a clean checkout
       (``make signoff-r8``)
     - ECO stage, GDS; sign-off S12 (recorded)
     - 0.0 all modes (flow extraction)
     - 0.0
     - see S12
     - none
     - 0 (router)
     - 26,657
   * - R11
     - mended register port (commit 111dde9), four sets
     - ECO stage with setup repair, GDS
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 22,070
   * - E3
     - R11, margin ECO (``make eco-final``)
     - ECO route, fill, GDS; sign-off S18 (recorded)
     - 0.0 all modes (ECO's extraction); S18 0.0 (a latch's borrowed time)
     - 0.0
     - 7.4 ps at FF (S18)
     - none
     - 0 (router)
     - 22,071
   * - D5
     - mended register port (commit 111dde9), eight sets
     - ECO stage with setup repair, GDS; sign-off S19 (recorded)
     - 0.0 all modes (flow extraction); 2.7 ps short at SS before the ECO's
       setup step
     - 0.0
     - 10.0 ps at FF in shift (S19)
     - none
     - 0 (router)
     - 26,316

   * - R12
     - mended mask commit (code of commit 4c39636), four sets
     - ECO stage with the G3 line cell and setup repair, GDS
     - 0.0 all modes (flow extraction)
     - 0.0
     - 0.0
     - none
     - 0 (router)
     - 22,113
   * - E4
     - R12, margin ECO (``make eco-final``)
     - ECO route, fill, GDS; sign-off S20 (recorded)
     - 0.0 all modes (ECO's extraction); S20 0.0 (a latch's borrowed time)
     - 0.0
     - 10.1 ps at FF in shift (S20)
     - none
     - 0 (router)
     - 22,115
   * - D6
     - mended mask commit (code of commit 4c39636), eight sets
     - ECO stage with setup repair, GDS; sign-off S21 (recorded)
     - 0.0 all modes (flow extraction)
     - 0.0
     - 4.2 ps at SS in func (S21)
     - none
     - 0 (router)
     - 26,632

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
S6 on R8), ``signoff-third.rst`` (the R9 runs, and S7 on the release build
R10), ``release-1.0.rst`` (the release run), ``eco-margin.rst`` (the margin
ECO, E1a to E2, and its sign-off runs S8 on E1 and S9 on E2),
``release-1.1.rst``, and for the derivative gorzowa_cli_r8 ``r8-trial.rst``
(first synthesis at eight sets), ``r8-first.rst`` (D1 and S10) and
``r8-closure.rst`` (D2 to D4, S11 and S12), ``drc-coverage.rst`` (DRC
runs with further seeds on E2 and D4, the window lists ``drc_windows_*.csv``
and maps ``drc_map_*``), ``release-2.0.rst`` (the release build of both
designs, S14 and S15, and the derivative's release run),
``power-breakdown.rst`` (power of S16 and S17 by kind and by unit, with
``power_*.csv``), ``release-2.1.rst`` (the release build, S16 and S17, and
the view manifest ``manifest-2.1.csv``) and ``reset-fix.rst`` (the register
port's reset fix, R11, E3 and D5, S18 and S19, and ``manifest-2.2.csv``) and
``commit-reset-fix.rst`` (the mask commit's reset fix, R12, E4 and D6, S20
and S21, and ``manifest-2.3.csv``). The layout pictures are ``place.png``
(placement of P4), ``final.png`` (R10), ``eco.png`` (E4) and ``r8.png``
(D6).
