Gorzowa-CLI integration notes
=============================

Gorzowa-CLI is a flat hard block in ASAP7 that measures cross-link
interference for one 100 MHz carrier with four antennas. It takes tones from
the FFT on its west edge and estimates on its north edge, and it has its
reports and its register port on the east edge. The outline is a 1.4:1
rectangle. The latest placement (run P4 in ``runs/README.rst``) has a core of
229.82 x 164.16 um and a die of 234.14 x 168.48 um, and the outline is fixed
at RTL freeze. Signals use M1 to M7 with one M7 track in three left free for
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
  other. In run P4 they hold 905 to 926 flops.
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

The chain definitions are written by the stitch stage to
``build/flow/chains.txt``. Each chain has one line with its number, group,
ports, flop count, shift depth and inversion parity, followed by its flops,
lockup latches and output gate in scan order. A pattern shifts each chain for
its shift depth, not its flop count.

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
  With the die origin at (0, 0), bump (i, j) is at x = 17.07 + 50 i um and
  y = 9.24 + 50 j um, on VDD where i + j is even and on VSS where it is odd.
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
     - Order, polarity, shift depth and ports of every chain,
       ``build/flow/chains.txt``
     - ``make stitch``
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
