Gorzowa-CLI integration notes
=============================

Gorzowa-CLI is a flat hard block in ASAP7 that measures cross-link
interference for one 100 MHz carrier with four antennas. It takes tones from
the FFT on its west edge and estimates on its north edge, and it has its
reports and its register port on the east edge. The outline is fixed: a die
of 235.116 x 167.94 um (1.4:1) with the origin at its lower left corner, and a
core 1.08 um inside it on every side. Signals use M1 to M7 with one M7 track in three left free for
the chip, and power comes in on M8 and M9 from the bumps above the block.

Behaviour at the ports and registers is specified in ``interface.rst``. These
notes give what the chip must provide and what it receives.

Ports and edges
---------------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Clock
     - Ports
     - Budget at the block
   * - Tone input (AXI4-Stream slave)
     - West
     - ``clk``
     - ``tone_tvalid``, ``tone_tready``, ``tone_tdata[127:0]``,
       ``tone_tuser[23:0]``, ``tone_tlast``
     - Inputs 360 ps
   * - Estimate write port
     - North
     - ``clk``
     - ``est_valid``, ``est_ready``, ``est_data[191:0]``, ``est_prb[8:0]``,
       ``est_last``
     - Inputs 440 ps
   * - Reports
     - East
     - ``clk``
     - ``rpt_valid``, ``rpt_ready``, ``rpt_data[63:0]``
     - Outputs 480 ps
   * - Register port (request and acknowledge)
     - East
     - ``reg_clk``
     - ``reg_req``, ``reg_we``, ``reg_addr[11:0]``, ``reg_wdata[31:0]``,
       ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - 1.8 ns each way
   * - Core clock and reset
     - North, over the middle pin channel of the estimate RAMs
     -
     - ``clk``, ``rst_n``
     -
   * - Register clock and reset
     - East
     -
     - ``reg_clk``, ``reg_rst_n``
     -
   * - Test
     - South
     - ``clk``, ``reg_clk``
     - ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 2.0 ns each way in shift, against the clock pin

Port delays on functional ports count from the mean clock arrival at the
block's registers. The scan ports count from the clock pin. Pins are on M4 on
the west and east edges and on M5 on the north and south edges. Their exact
positions are in the routed DEF until the LEF view is built.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - capture
     - shift
   * - ``clk``
     - 1.125 GHz (888.8 ps)
     - 888.8 ps, at-speed launch-off-capture
     - 5.0 ns from the tester
   * - ``reg_clk``
     - 250 MHz (4.0 ns), asynchronous to ``clk``
     - 4.0 ns
     - 5.0 ns from the tester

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
needs no phase relation between them in func and capture.

Mode changes
~~~~~~~~~~~~

In shift the block staggers its scan flops over four clock groups. The last
group's edge lands up to 2.5 ns plus the delay-line length d after a rising
edge of ``clk``, which is at most about 4.3 ns at SS. A mode change while such
an edge is in flight would give a group an extra or a cut edge.

* ``scan_en`` and ``test_mode`` must change only while ``clk`` has been
  stopped low for at least 5 ns.
* In functional operation both are 0.

The chip's clock controller and the tester must both keep this rule.

Shift clocking
~~~~~~~~~~~~~~

* ``clk`` and ``reg_clk`` are both driven by the tester with a period of
  5.0 ns, rising together.
* The skew between the ``clk`` and ``reg_clk`` pins must be at most 1.0 ns
  either way. The lockup latches where the chains cross between the two clocks
  cover this, with margin for the difference of the two trees inside the
  block.
* ``clk`` must have a 50% duty cycle. Two of the four groups take their edge
  from the falling edge of ``clk``, and the stagger margins leave only about
  0.1 ns for duty-cycle error (estimate).

Resets
------

``rst_n`` resets the core domain and ``reg_rst_n`` the register domain. Both
are active low, asserted asynchronously and released inside the block after two
edges of their own clock. Either can be asserted alone, in mid-traffic, and no
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted
     - ``tone_tready``, ``est_ready`` and ``rpt_valid`` fall at once. Core
       registers are cleared, RAM contents are kept but no longer valid, and
       report words not yet taken are lost.
   * - Register access while the core is in reset
     - Answered at once with ``reg_err`` = 1 and ``reg_rdata`` = 0, without
       effect. An access that the core was serving when its reset began is
       answered the same way.
   * - ``reg_rst_n`` asserted
     - ``reg_ack`` falls at once and the register port's own state is
       cleared. The engine keeps running with its configuration, and the
       core finishes an access that it had started without acknowledging it.
   * - Request after ``reg_rst_n`` is released
     - Accepted once the core side is idle. A request raised in the first
       cycle after release waits and is then served normally.
   * - Both asserted
     - Both outcomes above.

In test mode the reset synchronizers are bypassed, so the tester drives the
resets straight from the ports.

Scan
----

* 16 chains, ``scan_in[c]`` to ``scan_out[c]``, with lengths within 5% of each
  other. On the routed layout R8 they hold 904 to 926 flops.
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

   chain 8 group G2 scan_in scan_in[8] scan_out scan_out[8] flops 906 depth 905 inverts 0
     shared G0 904 0 - g_accum[0].u_accum.low_sum[75]$_DFF_P_
     flop G2 904 1 1 g_accum[2].u_accum.low_sum[77]$_DFF_P_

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
measured the charge of each pulse on the routed layout R8 with
``make shift-charge``:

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

.. list-table:: Shift charge on R8, 299 cycles, SS 0.63 V
   :header-rows: 1

   * - Edge
     - Mean charge
     - Worst cycle
     - Peak current over 150 ps
   * - G0
     - 13.4 pC
     - 15.3 pC
     - 102 mA
   * - G1 (0.80 ns after G0)
     - 12.2 pC
     - 12.8 pC
     - 86 mA
   * - G2 (2.50 ns)
     - 15.3 pC
     - 20.5 pC
     - 137 mA
   * - G3 (3.30 ns)
     - 11.8 pC
     - 12.5 pC
     - 83 mA
   * - All four on one edge
     - 52.6 pC
     - 58.7 pC
     - 391 mA

The chip should budget a peak shift current of 140 mA from the block's VDD
bumps, in pulses of about 150 ps at each of the four edges, against 390 mA
that one unstaggered edge would draw. The mean current in shift is 10.5 mA
plus leakage and the macros. These figures have the following limits:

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

Feedthrough tracks
------------------

Every third M7 track across the whole block is left free for the chip's
feedthroughs between the FFT and the decoder. M7 runs north to south on the
kit's track grid, at x = 0.016 + 0.064 k um from the die origin, and the free
tracks are those with k a multiple of three. A free track therefore recurs
every 192 nm over the full width of the block.

The block puts no shape on these tracks, power included, and the LEF view's
M7 obstruction covers the rest of the layer and leaves them open. The chip may
route on them from the north edge to the south edge. All other M7 tracks, and
M1 to M6, belong to the block.

Power
-----

* M8 (horizontal) and M9 (vertical) over the block hold the block's own
  power straps. Chip signals cross the block on the free M7 tracks, not on M8
  or M9.
* The straps are fed by one 50 um bump array, registered to the die centre.
  With the die origin at (0, 0), bump (i, j) is at x = 17.558 + 50 i um and
  y = 8.97 + 50 j um, on VDD where i + j is even and on VSS where it is odd.
  Pads are 16 um square, and each lands on the M9 straps of its own net. Over
  the die these are 20 pads, 10 on each rail. The chip places the block so
  that its bumps fall there.
* The supply current at SS is about 87 mA a rail for back-to-back full-rate
  symbols (estimate), about 11 mA a VDD bump.
* The block's static drop is at most 3% of the supply per rail at 1.25 times
  the power of each workload (2.4% at the computed power), from the M9 straps
  under the pads to the cells. The drop in the package, the bumps and the chip
  above the pads adds to it and must be budgeted by the chip.
* For IR analysis each macro is taken as 1.5 mW in functional mode and 0.1 mW
  in shift.

Hand-off views
--------------

The views come from the final routed database, and the table gives the make
target that builds each one. ``make views`` gathers them in ``build/views``.

Each Liberty view is written in a session that loads only its own corner's
libraries and the extracted parasitics, because with both corners loaded the
fast view can take the slow corner's clock-to-output. The views time the
functional mode from a copy of ``func.sdc`` without its driving cell, which
would otherwise add its delay to every arc. Their delays carry no derates, and
the chip applies its own. The test ports are held by case analysis in this
mode and carry no arcs, so the chip times shift and capture from the netlist
and SPEF. The abstract's M7 obstruction is a set of bars that leaves every
free track open with one spacing on each side.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Built by
   * - GDS
     - Full layout of the block, ``build/flow/final.gds``. The kit has no
       layout of the fakeram macros, so they stay empty cells.
     - ``make gds``
   * - DEF
     - Routed layout after the ECO stage, ``build/flow/final.def``
     - ``make eco``
   * - Netlist
     - Scan-inserted gate-level netlist, ``build/flow/final.v``
     - ``make eco``
   * - SPEF
     - Extracted parasitics, ``build/flow/final.spef``
     - ``make eco``
   * - SDC
     - Constraints for func, shift and capture, ``constraints/``
     - In the repository
   * - Scan chains
     - Chain definitions for ATPG, traced in the netlist,
       ``build/views/gorzowa_cli_chains.txt``
     - ``make views``
   * - LEF
     - Outline, pins, M7 obstructions with the free tracks open, supply pins
       on M9, ``build/views/gorzowa_cli.lef``
     - ``make views``
   * - Liberty
     - Timing views of the block in func at SS and FF,
       ``build/views/gorzowa_cli_SS.lib`` and ``gorzowa_cli_FF.lib``
     - ``make views``
   * - IR maps
     - Static drop of both rails for the full-rate and shift workloads,
       pictures in ``runs/``
     - ``make signoff``
