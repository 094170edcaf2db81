Gorzowa-CLI integration notes
=============================

Gorzowa-CLI is a flat hard block in ASAP7 that measures cross-link
interference for one 100 MHz carrier with four antennas. It takes tones from
the FFT on its west edge and estimates on its north edge, and it has its
reports and its register port on the east edge. Signals use M1 to M7 with one
M7 track in three left free for the chip, and power comes in on M8 and M9 from
the bumps above the block.

Behaviour at the ports and registers is specified in the interface
specification (``interface.rst``). These notes give what the chip must provide
and what it receives.

The handed-off layout is E4: the margin ECO (``eco/margin.tcl``,
``runs/eco-margin.rst``) on the routed layout R12 that ``make final`` builds,
with the same outline, pins, netlist logic and power grid. On R12 the ECO
sized ten clock gates, made the 21 cells of the G3 delay line LVT and added
six LVT delay cells at its end, and moved 20 cells, and its sign-off S20
passed the frozen check on ports, pins, pin order, outline and logic
(``runs/commit-reset-fix.rst``). Figures below are from E4 and S20 unless they
name another run.

Outline and pins
----------------

The outline is fixed. The die is 235.116 x 167.94 um (1.4:1, 39,485 um2) with
its origin at the lower left corner. The core lies 1.08 um inside the die on
every side and is 232.956 x 165.78 um.

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The floorplan places them within the spans below, at least 2 um from
each corner, and the LEF view gives their exact positions. The spans follow
from the fixed outline and the macro positions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um from the die origin)
     - Clock
     - Ports
   * - Tone input (AXI4-Stream slave)
     - West
     - y 50.81 to 117.13 (the middle 40% of the core)
     - ``clk``
     - ``tone_tvalid``, ``tone_tready``, ``tone_tdata[127:0]``,
       ``tone_tuser[23:0]``, ``tone_tlast``
   * - Estimate write port, data
     - North
     - ``est_data[64s+63:64s]`` over estimate RAM column s, at x 41.47 to
       92.19, 92.19 to 142.91 and 142.91 to 193.63
     - ``clk``
     - ``est_data[191:0]``
   * - Estimate write port, control
     - North
     - x 105.55 to 115.55
     - ``clk``
     - ``est_valid``, ``est_ready``, ``est_prb[8:0]``, ``est_last``
   * - Core clock and reset
     - North
     - x 116.55 to 118.55, over the middle pin channel of the estimate
       RAMs
     -
     - ``clk``, ``rst_n``
   * - Reports
     - East
     - y 127.95 to 166.86, above the filter RAM
     - ``clk``
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
   * - Register port (request and acknowledge), its clock and reset
     - East
     - y 1.08 to 39.95, below the filter RAM
     - ``reg_clk``
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``,
       ``reg_addr[11:0]``, ``reg_wdata[31:0]``, ``reg_ack``,
       ``reg_rdata[31:0]``, ``reg_err``
   * - Test inputs
     - South
     - x 1.08 to 98.93, west of the mask RAM
     - ``clk``, ``reg_clk``
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``
   * - Test outputs
     - South
     - x 136.18 to 234.04, east of the mask RAM
     - ``clk``, ``reg_clk``
     - ``scan_out[15:0]``

The edges carry 155 pins on the west, 206 on the north, 148 on the east and
34 on the south.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - capture
     - shift
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - 888.8 ps, at-speed launch-off-capture
     - 5.0 ns (200 MHz) from the tester
   * - ``reg_clk``
     - 250 MHz (4.0 ns), asynchronous to ``clk``
     - 4.0 ns, asynchronous to ``clk``
     - 5.0 ns from the tester, rising with ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
   * - func
     - 0
     - 0
   * - capture
     - 1
     - 0
   * - shift
     - 1
     - 1

The two clocks cross inside the block only through synchronizers, so the chip
needs no phase relation between them in func and capture. In func and capture
the block balances all its registers on ``clk`` as one tree.

Shift clocking
~~~~~~~~~~~~~~

In shift the block splits its scan flops into four groups with staggered
clocks, so that the package and the tester see four smaller current pulses
instead of one. G0 takes ``clk``, G1 takes ``clk`` through a delay line, G2
takes the falling edge of ``clk`` and G3 takes G2 through a second delay line.
The rising edges at the registers come in the order G0 to G3, at least 0.6 ns
apart at SS and FF. On E4 the closest gaps are 687.7 ps at SS (G3 to the
next G0) and 674.1 ps at FF (G2 to G3), as ``make check-stagger-final``
measured them on the build of S20.

* ``clk`` and ``reg_clk`` are both driven by the tester with a period of
  5.0 ns, rising together.
* The ``clk`` and ``reg_clk`` pins may be up to 1.0 ns apart either way. The
  lockup latches where the chains cross between the two clocks cover this,
  with margin for the difference of the two trees inside the block, and the
  shift constraints time these links with the 1.0 ns added in both
  directions.
* ``clk`` must have a 50% duty cycle within the margins below. G2 and G3
  take their edge from the falling edge of ``clk``, so a high phase longer
  than 2.5 ns by some amount shortens the gap from G3 to the next G0 by that
  amount, and a shorter one the gap from G1 to G2. Each margin is that gap,
  as the routed stagger check measured it, less 0.6 ns, and the high phase
  must stay within the smaller margin of the two corners.

.. list-table:: Duty-cycle margins of ``clk`` in shift
   :header-rows: 1

   * - Layout
     - High phase
     - Gap it shortens
     - Margin at SS
     - Margin at FF
   * - E4, build of S20
     - Longer
     - G3 to the next G0
     - 87.7 ps
     - 922.0 ps
   * - E4, build of S20
     - Shorter
     - G1 to G2
     - 96.9 ps
     - 1,007.6 ps
   * - D6 of gorzowa_cli_r8, build of S21
     - Longer
     - G3 to the next G0
     - 91.9 ps
     - 929.5 ps
   * - D6 of gorzowa_cli_r8, build of S21
     - Shorter
     - G1 to G2
     - 110.4 ps
     - 922.3 ps

Mode changes
~~~~~~~~~~~~

The last group's edge lands up to 2.5 ns plus the delay-line length and its
tree after a rising edge of ``clk``, at most 4.6 ns at SS on E4 and 4.7 ns on
D6. A mode change while such an edge is in flight would give a group an extra
or a cut edge.

* ``scan_en`` and ``test_mode`` must change only while ``clk`` has been
  stopped low for at least 5 ns, one shift period.
* In functional operation both are 0.

The chip's clock controller and the tester must both keep this rule. The scan
shift simulation changes mode in both directions under it.

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register port. Both
are active low and asserted asynchronously, and each is released inside the
block by a synchronizer on its own clock, so the chip needs no timing between
a reset and a clock edge. Each reset acts on its own domain only, and either
can be asserted alone in mid-traffic.

.. list-table::
   :header-rows: 1

   * - Rule
     - ``rst_n`` (core)
     - ``reg_rst_n`` (register port)
   * - Alone
     - Clears the core registers. The mask RAM keeps its words and the
       engine goes on using them, the estimate pages and the filter state
       are no longer valid, and reports not yet taken are lost.
     - Clears only the register port's own state. The engine keeps running
       with its configuration.
   * - Quiet ports
     - ``tone_tready``, ``est_ready`` and ``rpt_valid`` are low from the
       instant ``rst_n`` falls until the core leaves reset.
     - ``reg_ack`` is low from the instant ``reg_rst_n`` falls.
   * - Release
     - On the second ``clk`` edge after ``rst_n`` rises.
     - On the second ``reg_clk`` edge after ``reg_rst_n`` rises.
   * - Other side
     - While the core is in reset, as seen in ``reg_clk``, every request is
       answered at the first ``reg_clk`` edge with ``reg_err`` = 1 and
       ``reg_rdata`` = 0 and has no effect, and so is an access that the
       core has not finished when its reset begins. A request after the
       release waits until the core side is idle and is then served
       normally.
     - The core finishes an access that it had started without
       acknowledging it. A request after release waits until the core side
       is idle and is then served normally.

The chip must also keep these rules:

* A domain's clock must run while its reset is low. The registers behind each
  synchronizer reset synchronously on that clock, and only the handshake
  outputs fall without a clock edge.
* The register host must expect ``reg_err`` on a request that it raises
  before the core's release has been seen in ``reg_clk``, which takes four
  ``reg_clk`` edges after ``rst_n`` rises.
* In test mode the synchronizers are bypassed, and the resets reach the
  registers and the handshake outputs straight from the pins. The tester
  changes them only while the clocks are stopped, between scan loads and
  never between a launch and its capture.

Inside the block each reset pin reaches its registers and handshake outputs
within one cycle of its own clock (888.8 ps for ``rst_n`` and 4.0 ns for
``reg_rst_n`` in func and capture, 5.0 ns for both in shift). The interface
specification, section Clocks and resets, gives the full behaviour.

Port budgets
------------

The table gives the maximum external delay of each port, the part of the
cycle that the chip uses outside the block. Every minimum is 0 ps, so an input
must not change before the clock edge, and the chip's receivers need no hold
time after it.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - func and capture
     - shift
   * - ``tone_tvalid``, ``tone_tdata``, ``tone_tuser``, ``tone_tlast``
     - In
     - ``clk``
     - 360 ps
     - 2.0 ns
   * - ``tone_tready``
     - Out
     - ``clk``
     - 360 ps
     - 100 ps, not strobed
   * - ``est_valid``, ``est_data``, ``est_prb``, ``est_last``
     - In
     - ``clk``
     - 440 ps
     - 2.0 ns
   * - ``est_ready``
     - Out
     - ``clk``
     - 440 ps
     - 100 ps, not strobed
   * - ``rpt_ready``
     - In
     - ``clk``
     - 480 ps
     - 2.0 ns
   * - ``rpt_valid``, ``rpt_data``
     - Out
     - ``clk``
     - 480 ps
     - 100 ps, not strobed
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - In
     - ``reg_clk``
     - 1.8 ns
     - 2.0 ns
   * - ``reg_ack``, ``reg_rdata``, ``reg_err``
     - Out
     - ``reg_clk``
     - 1.8 ns
     - 100 ps, not strobed
   * - ``scan_in``
     - In
     - ``clk``
     - 100 ps, reaches no timed arc
     - 2.0 ns
   * - ``scan_out``
     - Out
     - ``clk``
     - 100 ps (0 in func, functional data in capture)
     - 2.0 ns

In func and capture the delays count from the mean clock arrival at the
block's registers on that clock, so the chip's edge is taken to reach the
block's registers at their mean latency. The chip balances its tree to that
latency, which the Liberty views give as their clock-tree arcs. On E4 every
port register on ``clk`` lies within 32.0 ps of that mean at SS and 35.1 ps at
FF (S20, against the specification's 44.4 ps), and the ``reg_clk`` port
registers within 3.4 ps at SS.

In shift every port counts from its clock pin, because the stagger spreads the
arrivals by design and no mean arrival stands for the chip's edge. The tester
drives every input at the time of the scan inputs. The functional outputs are
not strobed in shift and are only held to nearly the whole cycle.

The specification's budgets are the func and capture figures of the
functional ports and 2.0 ns each way on the scan ports. The other figures
keep every port constrained in every mode.

Feedthrough tracks
------------------

Every third M7 track across the whole die is left free for the chip's
feedthroughs between the FFT and the decoder. M7 runs north to south on the
kit's track grid, at x = 0.016 + 0.064 k um from the die origin, and the free
tracks are those with k a multiple of three, one every 192 nm. Over the die
width of 235.116 um that is 1,225 free tracks of 3,674, one in three rounded
up. The floorplan of R12 reserved 1,225, and the LEF written by ``make views``
from E4 leaves the same 1,225 open.

The block puts no shape on these tracks, power included. The M6 to M8 via
stacks stand on the other two tracks of each three. The LEF view's M7
obstruction covers the rest of the layer and leaves each free track open with
one M7 spacing on either side. The chip may route on the free tracks from the
north edge to the south edge. All other M7 tracks, and M1 to M6, belong to
the block.

Power
-----

M8 and M9 over the block hold the block's own power straps, and the chip's
bumps land on its M9. Chip signals cross the block on the free M7 tracks, not
on M8 or M9.

Bump registration
~~~~~~~~~~~~~~~~~

The chip must place the block so that its bump array falls on the block's
grid. The array is one 50 um checkerboard, registered to the die centre:

* With the die origin at (0, 0), bump (i, j) is at x = 17.558 + 50 i um and
  y = 8.97 + 50 j um.
* It is VDD where i + j is even and VSS where i + j is odd.
* Pads are 16 um square. Over the die lie 20 pads, in 5 columns (i = 0 to 4)
  and 4 rows (j = 0 to 3), 10 on each rail.
* Each pad lands on four M9 straps of its own net. The parts of these straps
  under the pads are the block's supply pins in the LEF view and the sources
  of the sign-off IR analysis.

Grid
~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
     - Width and pitch
   * - M1, M2
     - Horizontal
     - Rails along the rows
     - 0.018 um
   * - M5
     - Vertical
     - Straps over the core, with vias onto the RAMs' M4 supply bars
     - 0.12 um, a VDD and VSS pair every 5.4 um
   * - M6
     - Horizontal
     - Straps over the core
     - 0.288 um, a pair every 5.4 um
   * - M7
     - Vertical
     - No straps. Via stacks from M6 to M8 on short bars, in groups of four
       bars every 5 um along each M6 strap under an M8 strap, only on tracks
       that are not free for the chip
     - One wire wide
   * - M8
     - Horizontal
     - Straps across the core over every second M6 strap of each net, VDD
       and VSS in turn
     - 2.0 um, a strap every 5.4 um, each net every 10.8 um
   * - M9
     - Vertical
     - Four straps under each pad, each running to 1 um short of halfway to
       the next pad of its column or to the die edge. A mesh of up to four
       straps of alternating nets between the pad columns. One strap of each
       net in the band between each core edge and the outer pad column,
       which is too narrow for the mesh.
     - 2.4 um, mesh at 6.0 um

Power and IR drop
~~~~~~~~~~~~~~~~~

The specification allows a static drop of 3% of the supply per rail at 1.25
times the power of each workload. Static drop is linear in current, so this
is 2.4% (15.1 mV at 0.63 V) at the power that sign-off computes. Both levels
share that limit, because their drops add. The block's figures run from the
M9 straps under the pads to the cells, and the rest of the 2.4% is left for
the package, the bumps and the chip above the pads.

Power is taken at SS (0.63 V, 100 C). The full-rate workload is back-to-back
full-rate symbols with eight resources in a slot, and the shift workload is
random-fill shift at 200 MHz. Sign-off gives each macro the power of the
kit's fakeram Liberty and adds the specification's figure on top (1.5 mW in
functional mode, 0.1 mW in shift). The Liberty part is 3.16 mW a macro at full
rate and 0.67 mW in shift, nearly all of it the clock pin's energy on every
edge, so the judged power carries each macro at 4.66 mW and 0.77 mW. The drop
below is signed off on that power, the stricter case, and the chip's IR budget
takes it as it stands. The chip's power budget takes the block with each
macro at the specification's figure alone, derived from the same run
(``runs/power-breakdown.rst``).

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Power at SS, as judged
     - Power with the specification's macro figures (derived)
     - Rail current
     - Block drop, VDD and VSS
     - Left for the chip, VDD and VSS
   * - Full rate
     - Sign-off S20 on E4
     - 89.5 mW
     - 45.3 mW
     - 142 mA, about 14 mA a bump
     - 2.02%, 2.08%
     - 0.38%, 0.32%
   * - Shift
     - Shift variant on E4 (S20)
     - 21.2 mW
     - 11.8 mW
     - 34 mA
     - 0.41%, 0.40%
     - 1.99%, 2.00%

Of the judged 89.5 mW, the logic draws 24.3 mW (sequential 12.0, combinational
7.5, clock tree 4.8) and the 14 macros 65.2 mW (44.2 mW from Liberty, 21.0 mW
added). The largest idle consumers are these:

* The RAM clocks, which run every cycle. In the kit's model each clock edge
  costs a macro 2.69 pJ whether it is accessed or not, 42.4 mW for the 14
  macros at full rate. The chip's own RAM models decide how much of this is
  real.
* The register file, whose 1,920 flops have no clock gate and draw 1.95 mW
  at full rate although they change only on a register write.
* The hold buffers, 0.85 mW.

At the computed power the full-rate workload leaves the chip about 2.4 mV on
VDD and 2.0 mV on VSS above the pads, so the chip's drop must be budgeted
against the full-rate figure. The block's worst VDD node is a clock buffer at
the north end of the channel between the two middle estimate RAM columns,
under a VSS bump. The IR maps of both rails and both workloads are in
``runs/``.

Scan
----

* 16 chains, ``scan_in[c]`` to ``scan_out[c]``, with lengths within 5% of each
  other. On R12 and E4 they hold 905 to 926 flops.
* Every scan port meets a register of the undelayed group, clocked like
  ``clk``, so the port timing does not depend on the stagger.
* Each ``scan_out`` is the AND of its chain's last flop and ``test_mode``, so
  it is low while ``test_mode`` is 0, from power-up on.
* Every scan flop inverts, because it has only an inverted output, so a chain
  with an odd number of flops inverts its data.
* Chains 8 to 15 (groups G2 and G3) shift through in one cycle fewer than they
  have flops. In each of them the flop ahead of the first G2 or G3 flop passes
  its bit on within the same ``clk`` period. That flop always holds the
  complement of the flop after it and cannot be loaded or observed on its
  own.

Chain definitions
~~~~~~~~~~~~~~~~~

``make views`` writes the chains for ATPG to
``build/views/gorzowa_cli_chains.txt``. Each chain is traced through the
hand-off netlist from ``scan_in`` to ``scan_out`` before it is written, so the
file describes ``gorzowa_cli.v`` as delivered. The file is plain text with
fields separated by spaces. Its first line is ``design gorzowa_cli``. Each
chain then has a header line, one line for each flop and lockup latch in shift
order from ``scan_in`` to ``scan_out``, and a line ``end``:

::

   chain 8 group G2 scan_in scan_in[8] scan_out scan_out[8] flops 908 depth 907 inverts 0
     shared G0 906 0 - g_accum[0].u_accum.low_sum[12]$_DFF_P_
     flop G2 906 1 1 g_accum[2].u_accum.low_sum[35]$_DFF_P_

.. list-table:: Header line
   :header-rows: 1

   * - Field
     - Meaning
   * - ``chain``
     - Chain number c, from 0 to 15. Chains 4g to 4g+3 are in group Gg.
   * - ``group``
     - Stagger group of the chain, G0 to G3.
   * - ``scan_in``, ``scan_out``
     - Ports of the chain.
   * - ``flops``
     - Scan flops in the chain, shared flops included.
   * - ``depth``
     - Shift cycles that load or unload the chain. A pattern shifts each
       chain for its depth, not its flop count.
   * - ``inverts``
     - 1 if a bit shifted in at ``scan_in`` reaches ``scan_out`` inverted.

.. list-table:: Element line: kind, group, index, load, unload, instance
   :header-rows: 1

   * - Field
     - Meaning
   * - Kind
     - ``flop``, ``shared`` (a flop that shares its index with the next flop,
       see below) or ``lockup`` (a lockup latch, which adds no shift cycle
       and has ``-`` in the next three fields).
   * - Group
     - Clock of the element: G0 to G3, or R for flops on ``reg_clk``.
   * - Index
     - Shift cycles between the flop and ``scan_out``. The bit applied to
       ``scan_in`` before the k-th shift edge of a load ends in the flop with
       index k - 1, and after a capture the flop with index i is seen at
       ``scan_out`` after i shift edges.
   * - Load
     - 1 if the flop holds the complement of the bit applied to ``scan_in``.
   * - Unload
     - 1 if ``scan_out`` shows the complement of the value that the flop
       captured, ``-`` for a shared flop.
   * - Instance
     - Instance of the flat netlist, written without the Verilog escape. The
       netlist spells it with a leading backslash and a trailing space.

The value of a flop is the one it captures on D in capture mode, and load and
unload alternate along a chain because every flop inverts. In chains 8 to 15
the G0 flop ahead of the first G2 or G3 flop is marked ``shared``. Its
captured value is overwritten by the first shift edge, so ATPG must treat it
as neither observable nor independently controllable. The output AND gates
are not listed, because they pass the last flop while ``test_mode`` is 1.

Shift current
~~~~~~~~~~~~~

The stagger spreads the shift clock over four edges in each 5 ns cycle, so the
package and the tester see four smaller current pulses instead of one. We
measured the charge of each pulse with ``make shift-charge`` on R10, the
routed layout of release 1.0, and have not measured it again on a later
layout:

* The scan shift testbench runs on the routed netlist with random data in all
  16 chains. Registers have 30 ps from clock to output and delay-line cells
  40 ps, as at FF, and all other cells are zero delay. The block's own nets
  are dumped for 300 shift cycles once the chains are full.
* A net that rises takes C x VDD, where C is its extracted wire capacitance
  plus the input capacitance of its loads. Every cell adds the internal energy
  of its VDD tables, the driver at its output load and each load pin for its
  own transition, at 40 ps input transition. All figures use the SS libraries
  at 0.63 V.
* Each transition is charged to the group whose edge comes before it in the
  cycle. The charge of all four groups on one edge is the sum of the four in
  the same cycle.
* The peak current is the worst cycle's charge drawn over 150 ps, taken as the
  switching time of a group's clock tree, registers and the first logic
  stages.

.. list-table:: Shift charge on R10, 299 cycles, SS 0.63 V
   :header-rows: 1

   * - Edge
     - Mean charge
     - Worst cycle
     - Peak current over 150 ps
   * - G0
     - 13.7 pC
     - 15.3 pC
     - 102 mA
   * - G1 (0.80 ns after G0)
     - 12.5 pC
     - 13.2 pC
     - 88 mA
   * - G2 (2.50 ns)
     - 15.5 pC
     - 20.9 pC
     - 139 mA
   * - G3 (3.30 ns)
     - 12.1 pC
     - 12.7 pC
     - 85 mA
   * - All four on one edge
     - 53.8 pC
     - 59.8 pC
     - 399 mA

The chip should budget a peak shift current of 140 mA from the block's VDD
bumps, in pulses of about 150 ps at each of the four edges, against 400 mA
that one unstaggered edge would draw. The switching alone draws 10.8 mA on
average in shift. With leakage and the macros, sign-off puts the block at
21.2 mW in shift, 34 mA a rail (see Power and IR drop). These figures have the
following limits:

* The logic switches at zero delay, so the width of a pulse is assumed, not
  simulated. The peak scales with the inverse of the width: 1.5 times at
  100 ps and 0.75 times at 200 ps. Glitches are not counted.
* At FF the supply is 0.77 V, so each pulse carries about 22% more charge, and
  it is drawn faster.
* The macros add only their pin capacitance. At the specification's 0.1 mW a
  macro in shift, the 14 macros draw another 11 pC a cycle.
* Logic behind the idle macros' read data is unknown in the simulation. Such
  changes count as half a transition and carry 1% of the charge.
* The functional inputs are held at 0. Leakage is not included.

Timing views
------------

The Liberty views time the block in func only, one view for SS and one for
FF. Each is written in a session that loads only its own corner's libraries
and the extracted parasitics of the final database, because with both corners
loaded the fast view can take the slow corner's clock-to-output. Clocks are
propagated, so the views carry the block's own clock latency.

* The views are written from a copy of ``func.sdc`` without its driving cell,
  which would otherwise add its delay to every arc, those of the clock pins
  included. The copies are kept beside the views.
* The rest of ``func.sdc`` applies, its derates included (5% on cells and
  nets, 10% on the macros). In a trial of the model writer on a small design
  the derates entered the setup and hold constraints of the inputs but not
  the clock-tree and clock-to-output arcs, and this was not checked on the
  block's own views. The chip should derate those arcs itself.
* The test ports are held by case analysis in func and carry no arcs.

The chip times shift and capture from the netlist and the SPEF, with
``shift.sdc`` and ``capture.sdc``, at SS and FF. In shift the stagger groups
G1 to G3 are generated clocks at the outputs of the stagger's select cells,
which ``shift.sdc`` finds by instance name (``*.u_g1_mux`` and so on).
``func.sdc`` and ``capture.sdc`` set their port delays against the mean clock
arrival through the sign-off command's helper (``/opt/signoff/sdc.tcl``). A
chip run that times the block flat leaves these port delays out, because its
own paths reach the pins.

The kit's timing views of the fakeram macros are typical only. Every timing
figure through a macro is therefore an estimate, and the mode files derate the
macros by 10% early and late instead of the 5% used for the cells. A chip that
times the block flat must keep that derate on the macros.

Hand-off views
--------------

The views come from the handed-off database, E4 in ``build/eco``. ``make
views`` writes them into ``build/views``, and ``make views
VIEWS_SOURCE=build/flow`` writes those of R12.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Source
   * - ``gorzowa_cli.gds``
     - Full layout of the block. The kit has no layout of the fakeram macros,
       so they stay empty cells.
     - Copy of ``build/eco/final.gds`` (``make eco-final``)
   * - ``gorzowa_cli.lef``
     - Abstract: outline, signal pins, VDD and VSS pins on M9 under each
       pad, obstructions, and the M7 obstruction in bars that leave the free
       tracks open
     - Written in the SS session of ``make views``
   * - ``gorzowa_cli_SS.lib``, ``gorzowa_cli_FF.lib``
     - Timing views of the block in func at SS and FF
     - Written by ``make views``, one session a corner
   * - ``func_model_SS.sdc``, ``func_model_FF.sdc``
     - The copies of ``func.sdc`` without the driving cell from which the
       two Liberty views are written
     - Written by ``make views``
   * - ``gorzowa_cli.v``
     - Scan-inserted gate-level netlist of the routed block
     - Copy of ``build/eco/final.v`` (``make eco-final``)
   * - ``gorzowa_cli.spef``
     - Extracted parasitics of the routed block
     - Copy of ``build/eco/final.spef`` (``make eco-final``)
   * - ``func.sdc``, ``capture.sdc``, ``shift.sdc``
     - Constraints of the three modes
     - Copies of ``constraints/``
   * - ``gorzowa_cli_chains.txt``
     - Chain definitions for ATPG, traced through ``gorzowa_cli.v``, in the
       format of Chain definitions above
     - Written by ``make views``
   * - ``views_SS.log``, ``views_FF.log``
     - Logs of the two sessions
     - Written by ``make views``

The routed DEF stays in ``build/eco/final.def``, and the IR maps of both
rails and workloads are pictures in ``runs/`` (``ir_eco_*.png`` for E4),
drawn by ``make signoff``.

Derivative gorzowa_cli_r8
-------------------------

gorzowa_cli_r8 is the same engine with eight accumulator sets
(``gorzowa_cli_r8.rst``), a hard block of its own for a chip that measures up
to eight resources in one symbol. Its ports, clocks, modes, mode-change rule,
resets, port budgets, scan ports and chain format are those of gorzowa_cli
above. What differs is listed here, and the figures come from its handed-off
layout D6 and sign-off S21 (``runs/commit-reset-fix.rst``).

Outline and pins
~~~~~~~~~~~~~~~~

The die is 254.772 x 181.98 um (1.4:1, 46,363 um2), with the core 1.08 um
inside it on every side (252.612 x 179.82 um). Pins use the same layers and
edges as gorzowa_cli's, within these spans, and the LEF view gives their
exact positions.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Span (um from the die origin)
   * - Tone input
     - West
     - y 55.03 to 126.95
   * - Estimate data
     - North
     - ``est_data[64s+63:64s]`` over estimate RAM column s, at x 51.30 to
       102.02, 102.02 to 152.74 and 152.74 to 203.46
   * - Estimate control
     - North
     - x 115.38 to 125.38
   * - ``clk``, ``rst_n``
     - North
     - x 126.38 to 128.38, over the middle pin channel
   * - Reports
     - East
     - y 135.01 to 180.90, above the filter RAM
   * - Register port, ``reg_clk``, ``reg_rst_n``
     - East
     - y 1.08 to 47.01, below the filter RAM
   * - Test inputs
     - South
     - x 1.08 to 108.75, west of the mask RAM
   * - Test outputs
     - South
     - x 146.00 to 253.69, east of the mask RAM

Every third M7 track is free for the chip as on gorzowa_cli, 1,327 tracks
over this die.

Bump registration
~~~~~~~~~~~~~~~~~

The same 50 um checkerboard, registered to this die's centre: bump (i, j)
at x = 27.386 + 50 i um and y = 15.99 + 50 j um, VDD where i + j is even.
The die holds 20 pads in 5 columns and 4 rows, 10 on each rail, as
gorzowa_cli's does, so the chip must place the block with its bumps on these
points. A sixth column would need 266 um of width and does not fall on the
die.

Grid
~~~~

The layers and their use are gorzowa_cli's. The M5 and M6 straps are a pair
every 3.6 um, so M8 straps of each net cross the core every 7.2 um (24 of
VDD, 25 of VSS), and 4,800 and 5,000 stacks join M6 to M8. M9 is as on
gorzowa_cli.

Shift clocking
~~~~~~~~~~~~~~

Both delay lines are 25 LVT HB4xp67 cells and an LVT trim cell. The rules on
the tester's clocks and on mode changes are gorzowa_cli's, and D6's
duty-cycle margins are in the table under Shift clocking above.

Power and IR drop
~~~~~~~~~~~~~~~~~

The same 2.4% a rail is shared between the block and the chip, with the same
macro powers as gorzowa_cli's. The full-rate workload is gorzowa_cli's. The
shift workload runs 2,400 cycles and its power is counted from cycle 1,400,
once the longest chain of 1,314 flops is full, for the same 1,000 cycles as
gorzowa_cli's window (``signoff/power_shift_r8.toml``).

.. list-table::
   :header-rows: 1

   * - Workload
     - Run
     - Power at SS, as judged
     - Power with the specification's macro figures (derived)
     - Rail current
     - Block drop, VDD and VSS
     - Left for the chip, VDD and VSS
   * - Full rate
     - Sign-off S21 on D6
     - 93.6 mW
     - 49.3 mW
     - 148 mA, about 15 mA a bump
     - 1.40%, 1.54%
     - 1.00%, 0.86%
   * - Shift
     - Shift variant on D6 (S21)
     - 25.1 mW
     - 15.7 mW
     - 40 mA
     - 0.25%, 0.31%
     - 2.15%, 2.09%

At the computed power the derivative leaves the chip about 6.3 mV on VDD and
5.4 mV on VSS above the pads at full rate, 2.6 and 2.7 times what gorzowa_cli
leaves. Its worst VDD node is in the top row of the middle RAM channel, just
north of the VSS pad of row 3, and its worst VSS node at a clock buffer on the
west edge of the core at the north end of the tone pins. The IR maps are
``runs/ir_r8_*.png``. Its logic draws 28.3 mW at full rate, of which the eight
accumulator sets take 4.7 mW and the register file, with 3,264 flops and no
clock gate, 3.5 mW.

Hand-off views
~~~~~~~~~~~~~~

``make VARIANT=r8 views`` writes the same set of views as gorzowa_cli's into
``build/r8/views``, from D6 in ``build/r8/flow``: the abstract LEF with 1,327
M7 bars beside the free tracks, Liberty at SS and FF, each written in a
session of its own, the chain definitions traced through the routed netlist
(16 chains, 20,945 flops, 12 lockup latches), and copies of the netlist,
SPEF, GDS and mode constraints.
