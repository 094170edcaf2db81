Gorzowa-CLI plan
================

Gorzowa-CLI is the cross-link interference (CLI-RSSI) measurement engine of a
5G NR handset modem. It serves one 100 MHz TDD carrier at 30 kHz subcarrier
spacing (273 PRBs, 3,276 tones) with four receive antennas. It takes one tone
per core cycle from the FFT, removes the serving cell's rebuilt TRS/CSI-RS,
sums total and residual energy per resource and antenna, weights each symbol
over the two FFT windows that an aggressor's uplink symbol straddles, and
filters the result into 64-bit reports.

The block is one flat level in ASAP7 with four accumulator sets, 57,052 cells
after synthesis (14 of them SRAM macros) and 14,651 registers. The core clock
``clk`` runs at 1.125 GHz and the register port clock ``reg_clk`` at 250 MHz.
Behaviour at the ports and registers is specified in ``interface.rst``, which
is authoritative wherever the two documents meet.

Data flow
---------

Tones enter on the west edge and move east through the block:

* ``cli_ingest`` accepts the AXI4-Stream, decodes ``tone_tuser`` and tracks
  the PRB and tone position. It frames symbols and detects stream errors.
* ``cli_estimate`` reads the page in use two PRBs at a time, ahead of the
  tones, and hands each lane the estimate pair for its tone.
* ``cli_gold`` runs two Gold bits per RS tone ahead of the tones. It is shared
  by the lanes, because the serving RS is the same on every antenna.
* Four ``cli_lane`` instances, one per antenna, interpolate the estimates,
  rebuild the serving RS, subtract it and square the tone and the residual.
* ``cli_mask`` fetches the PRB mask words that select which PRBs each set
  sums.
* ``N_ACC`` = 4 ``cli_accum`` sets sum the eight energies of their resource
  and snapshot them at the end of the symbol.
* ``cli_combiner`` weights each window's snapshot by its overlap with the
  aggressor symbol and adds it into the occasion's partial sums.
* ``cli_filter`` averages a closed occasion, runs the first-order IIR and
  queues eight report words for the east edge.

The register port (``cli_regs``) sits on the east edge in ``reg_clk`` and
crosses into ``clk`` by a four-phase handshake. The register file itself is in
``clk``. ``cli_mbist`` runs March C- on all 14 macros through the wrappers,
started and read through the register port.

Units
~~~~~

Every macro and special cell sits behind a wrapper: ``sram_256x64``,
``sram_64x256`` and ``sram_256x128`` (BIST multiplexer, idling in test mode,
and a register that holds read data from the cycle after a read),
``clock_gate``, ``sync_2ff``, ``reset_sync`` and ``clock_stagger``.

.. list-table::
   :header-rows: 1

   * - Unit
     - Count
     - Function
     - Main cost
   * - ``cli_lane``
     - 4
     - Interpolation of two ports' per-PRB estimates, RS rebuild and
       subtraction, tone and residual squares
     - Four small multipliers, two 16-bit squarers per energy
   * - ``cli_gold``
     - 1
     - Gold sequence of 3GPP TS 38.211, section 5.2.1, from the c_init of
       section 7.4.1.5.2, advanced over Nc = 1600 by a constant matrix
     - Two 31-bit registers and the jump matrix
   * - ``cli_ingest``
     - 1
     - Stream slave, ``tone_tuser`` decode, symbol framing, stream errors
     -
   * - ``cli_estimate``
     - 1
     - Estimate write port, page control, 12 estimate RAMs, read-ahead of
       PRB p and p+1
     -
   * - ``cli_mask``
     - 1
     - Mask RAM, per-symbol mask selection, mask fetch ahead of the tones,
       256-bit write staging, arbitration of the single port
     -
   * - ``cli_accum``
     - ``N_ACC``
     - Resource select, 4 antennas by {total, residual} at 44 bits, one
       update per cycle, snapshot at symbol end
     - The sizing parameter
   * - ``cli_combiner``
     - 1
     - Overlap weighting of each window, one shared multiplier
     - ``N_ACC`` x 8 partial sums of 56 bits
   * - ``cli_filter``
     - 1
     - Occasion average, IIR with shift coefficient, state RAM, report queue
     -
   * - ``cli_regs``
     - 1
     - Register port in ``reg_clk``, handshake into ``clk``, register file
     -
   * - ``cli_mbist``
     - 1
     - March C- on the 14 macros
     -

The two serving ports share their RS resource elements with FD-CDM2 cover
codes (3GPP TS 38.211, section 7.4.1.5.3), so a rebuilt RS tone is the sum or
the difference of the two port estimates times the Gold symbol. The Gold
symbol is plus or minus one on each component, so the rebuild needs sign
changes and adders and no multiplier.

Accumulator sets
~~~~~~~~~~~~~~~~

The number of sets moves the size more than anything else. The plan allowed 4
to 12 and assumed 8 for about 50,000 cells. We synthesized the same RTL at
four counts (``runs/sizing.rst``):

.. list-table::
   :header-rows: 1

   * - ``N_ACC``
     - Cells
     - Registers
   * - 4
     - 57,686
     - 14,985
   * - 6
     - 69,221
     - 18,108
   * - 8
     - 80,385
     - 21,249
   * - 12
     - 103,584
     - 27,512

Each set costs about 5,700 cells, of which 2,500 are in the set itself, 1,250
in its partial sums in the combiner and 1,500 in its schedule entries in the
register file. We set ``N_ACC`` to 4, the count nearest 50,000 cells. The
engine then measures up to four resources in any one symbol, and a slot can
still hold more on different symbols through the schedule table. After the
later timing, reset and window status changes to the RTL, synthesis gives
57,052 cells.

Legal stream
~~~~~~~~~~~~

A legal symbol is tones 0 to 3275 in ascending order, with ``tone_tlast`` on
tone 3275 only, and its symbol and slot fields are taken from tone 0. Symbols
may come in any order, but the measurement schedule expects the successor of
the previous symbol. A symbol that is not the successor closes every open
occasion as invalid.

The engine checks each tone in its input register, one cycle after the tone
was accepted, so that no port input reaches ``tone_tready`` through logic. A
gap, a repeat, an out-of-order index, an early or a missing ``tone_tlast``, or
a field out of range on tone 0 discards the symbol. The error counter and the
sticky status bit are set, the offending tone and the tone accepted in the
cycle after it are dropped, and the engine waits for the next tone 0. The
exact rules are in ``interface.rst``.

Per-tone pipeline
~~~~~~~~~~~~~~~~~

The engine takes one tone per cycle and never stalls inside a symbol burst
(``tone_tready`` stays high from tone 0 to tone 3275, unless the symbol is
discarded). Stage 1 is the cycle after a tone is accepted.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - 1
     - Input register, stream check, difference of the estimate pair
   * - 2
     - Interpolation (multiply by the tone's weight, add)
   * - 3
     - CDM cover, sum or difference of the two port estimates
   * - 4
     - RS rebuild by sign changes, ``EST_SHIFT``
   * - 5
     - Subtraction, saturation, magnitudes of the tone and the residual
   * - 6
     - Byte products of the squares
   * - 7
     - Energy bits below bit 22, mask lookup for each set
   * - 8
     - Energy bits from bit 22, low 22 bits of each selected set add, carry
       registered
   * - 9
     - High 22 bits add the registered carry
   * - 10
     - Snapshot to the combiner

A 44-bit add with its resource select maps to about 1.2 ns in RVT and 0.89 ns
in LVT at SS (trial mapping), which misses the 888.8 ps period. We split it at
bit 22 and register the carry between the halves, so every set still takes one
update per cycle. The energies are split at the same bit, so that the low half
of an energy is ready one stage before its high half.

Estimate and mask reads run ahead of the tones and add no latency. A
back-to-back symbol starts summing as soon as its preparation ends, while the
combiner may still be working on the previous window, which is why every set
has its own snapshot register.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

* Throughput. A legal symbol is 3,276 tones at one tone per cycle, so it takes
  3,276 cycles from its first accepted tone to its last (limit 3,300, figure
  ``bench_symbol_cycles``). Tone 0 of the next symbol waits 5 cycles for its
  preparation, and up to 13 when estimate pages complete meanwhile
  (``interface.rst``, Flow control), so back-to-back symbols repeat every
  3,289 cycles at most while the reports are taken, still inside 3,300.
* Latency. The totals of the last tone are in the snapshot 10 cycles after
  that tone is accepted (limit 12, figure ``bench_totals_latency_cycles``).
  Two more stages can still be added where timing needs them.

Number widths
~~~~~~~~~~~~~

* Tone energy. I and Q are 16-bit two's complement, so I*I + Q*Q is at most
  2 x 2^30 = 2^31, a 32-bit unsigned value.
* Total sum. A mask covers at most 273 PRBs, or 3,276 tones. The sum is at
  most 3,276 x 2^31 = 7.04e12, below 2^43 = 8.80e12 because 3,276 is below
  2^12. We use 44 bits (32 + 12), which keeps one bit spare and splits into
  two equal halves at bit 22.
* Rebuilt RS. Interpolated estimates stay within their 12-bit pair, so a
  port sum is 13 bits and a rebuilt component is at most 8,192 in magnitude,
  a quarter of the tone range. ``EST_SHIFT`` (0 to 4) shifts it left by up to
  four bits, to at most 131,072, so even a full-scale serving signal can be
  cancelled. The page takes ``EST_SHIFT`` when its ``est_last`` word is
  written, so one symbol never mixes two shifts.
* Residual. A tone minus the shifted rebuild can reach 163,840, so each
  component is saturated to plus or minus 65,535, a 16-bit magnitude. Then
  each square is below 2^32 and a residual energy below 2^33.
* Residual sum. Residual energy is summed on RS tones only, two per PRB, so at
  most 546 tones a symbol. The sum is at most 546 x 2 x 65,535^2 = 4.69e12,
  below 2^43, and fits the same 44-bit accumulator.
* Partial sums. A window adds its energy (below 2^43) times a weight of at most
  256 (2^8), so less than 2^51. A 56-bit partial holds 32 full-weight windows,
  more than two slots of symbols, and saturates beyond that.
* Filter state. The average is (partial x RECIP) >> 24 with a 17-bit
  reciprocal, clamped to 48 bits, and is held with 16 fraction bits, so the
  IIR state is 64 bits and a report carries the 48-bit integer part.

Memories
--------

All macros are single-port, and every one has its own model in ``model/``
with a plain overwrite. The kit's models OR a write into the old word and
drive X on a cycle without a read, and the kit has no model of
fakeram7_64x256, so sign-off is given the project's models. The kit's timing
views of the macros are typical only, so every timing figure through a macro
is an estimate. The constraints derate them by 10% instead of the 5% used for
the cells.

.. list-table::
   :header-rows: 1

   * - Macro
     - Size (um)
     - Count
     - Use
   * - fakeram_256x64
     - 16.72 x 42.0
     - 12
     - Channel estimates, 2 pages x 2 banks x 3 slices of the 192-bit PRB
       word
   * - fakeram7_64x256
     - 33.25 x 46.8
     - 1
     - PRB masks in 2 slot pages of 32 words
   * - fakeram_256x128
     - 16.72 x 84.0
     - 1
     - Filter state of 64 resources x 4 antennas, two 64-bit IIR states a word

Estimate RAMs
~~~~~~~~~~~~~

The estimator writes one page while the engine reads the other, so no macro
is read and written in one cycle. The even bank holds PRBs 0 to 272 in 137
words and the odd bank PRBs 1 to 271 in 136 words, so PRB p and p+1 come from
one read of both banks. The three slices split the 192-bit word into 64-bit
thirds. Lanes 0 and 3 take their antenna's fields from one slice each, lanes 1
and 2 from two, because their 48-bit fields straddle a slice boundary.

At the band edges the edge PRB's estimate is held. Tones below the centre of
PRB 0 use PRB 0 alone, tones above the centre of PRB 272 use PRB 272 alone,
and no read goes past the last written word.

Mask RAM
~~~~~~~~

A page holds 24 masks of 273 bits in groups. A word carries P = floor(256 /
``N_ACC``) PRBs of ``N_ACC`` masks each, and a group is ceil(273 / P) words.
The built design uses the first row of the table.

.. list-table::
   :header-rows: 1

   * - ``N_ACC``
     - PRBs a word
     - Words a group
     - Groups a page
     - Masks a page
   * - 4
     - 64
     - 5
     - 6
     - 24
   * - 8
     - 32
     - 9
     - 3
     - 24
   * - 12
     - 21
     - 13
     - 2
     - 24

A per-symbol schedule in the registers maps each set to a mask of the page, so
a slot may measure more than ``N_ACC`` resources as long as no symbol has more
than ``N_ACC``.

The port has three users:

* The engine has priority. It fetches one word for each group and page that
  its sets use, ahead of each block of 64 PRBs, so at most four fetches per
  768 tones at ``N_ACC`` = 4.
* Register writes fill a 256-bit staging register by eight 32-bit writes, and
  one commit writes it at the next free cycle.
* BIST runs only while the engine is idle. A start during traffic is refused
  with a status bit.

Page and slot flips happen only at a symbol or slot boundary. An occasion
keeps the page of the slot in which its first window lay, so the outgoing page
stays readable for one symbol after the boundary and a commit to it waits
until then (up to about 3,300 cycles).

Filter RAM
~~~~~~~~~~

One word holds the total and residual states of one resource and antenna, so a
closed occasion reads and writes four words. The filter is its only user
outside BIST.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - func
     - capture
     - shift
   * - ``clk``
     - 888.8 ps
     - 888.8 ps, launch-off-capture
     - 5.0 ns from the tester
   * - ``reg_clk``
     - 4.0 ns, asynchronous to ``clk``
     - 4.0 ns
     - 5.0 ns from the tester, in phase with ``clk``

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Notes
   * - func
     - 0
     - 0
     - Clock gates work from their enables
   * - capture
     - 1
     - 0
     - At-speed capture on ``clk``, groups unstaggered
   * - shift
     - 1
     - 1
     - Clock gates open by their test enable, every macro idle (``ce_in``
       low), groups staggered

Every clock gate is the ``clock_gate`` wrapper, built from a latch and an AND
cell rather than an integrated clock gate. OpenSTA passes no edge through an
integrated clock gate whose enable or test enable is held at 1, so registers
behind one would have no clock arrival in shift and their timing would go
unchecked.

Register crossing
~~~~~~~~~~~~~~~~~

Request and acknowledge cross through ``sync_2ff``, and the address and data
are held stable while a request is up. Apart from the reset and idle
synchronizers described below, these are the only crossings between the two
clocks in func and capture.

Resets
~~~~~~

Each domain has its own ``reset_sync`` (asynchronous assertion, release after
two edges, bypassed to the port in test mode). Registers behind it use a
synchronous reset because no ASAP7 scan flop has an asynchronous one. Each
unit resets from its own registered copy of the core reset, so that the reset
net does not limit the core's timing. The core reset falls asynchronously, so
two copies can take it one edge apart, and no decision that two units share
may hang on both.

* A synchronously reset ready would still be high at the first edge after the
  reset falls. Every handshake output (``tone_tready``, ``est_ready``,
  ``rpt_valid``, ``reg_ack``) therefore comes from a register and is ANDed
  with its domain's asynchronously asserted reset, and no port accepts a
  transfer from the instant its logic enters reset.
* The core reset is brought into ``reg_clk`` by its own ``reset_sync`` and
  two more flops, so that every decision of the port comes from flops of its
  own clock. While the core is in reset, the register side answers every
  request at once with ``reg_err`` and no data.
* The core holds a reset flag from its reset until the port has seen it with
  no request out, and serves nothing until the port has seen it fall. A
  request forwarded around a core reset, however short, is therefore failed
  by the port and never served. The core's acknowledge and read data keep no
  core reset, so an access that the core finished before its reset is
  answered with its data, and the port takes an acknowledge ahead of the
  reset flag that follows it.
* The access fields load on the forward alone and have no reset, so an access
  forwarded at the edge where the register reset arrives reaches the core
  whole.
* A mask commit's RAM write is decided by the register core's reset copy
  alone. The core's commit request is ANDed with that copy, so the RAM is
  written at an edge only when the core is still in its commit state after
  it. The mask unit's done flag follows the write with no reset, and the core
  acknowledges at the next edge. A commit is answered normally exactly when
  its word is written, and with ``reg_err`` when it is not.
* A core-idle signal is synchronized into ``reg_clk``. After a register-domain
  reset, no request is accepted until the core side is idle, and the core
  finishes an access cut off by that reset without acknowledging it. An old
  acknowledge therefore never completes a new request.
* A register-domain reset alone leaves the engine running with its last
  configuration.

Shift stagger
-------------

The package and the tester limit peak shift current, so the scan flops are
split into four groups, G0 to G3, each with its own clock tree below a
``clock_stagger`` cell. In func and capture all four groups take ``clk``
unchanged and are balanced as one tree. In shift the groups take these clocks:

.. list-table::
   :header-rows: 1

   * - Group
     - Clock in shift
     - Rising edge after the ``clk`` edge
   * - G0
     - ``clk``
     - 0
   * - G1
     - ``clk`` through a delay line of d
     - d
   * - G2
     - Inverted ``clk`` through a gate that opens only in shift
     - 2.5 ns plus the gate
   * - G3
     - G2 through a second delay line of d
     - 2.5 ns plus the gate plus d

G2's edge comes from the falling edge of ``clk``, so it lies half a period
after G0 at every corner. The spacing is judged on rising edges at the
registers' clock pins. They must come in the order G0, G1, G2, G3, at least
0.6 ns apart at both corners, and G3 must lead the next G0 edge by at least
0.6 ns as well.

Delay line bounds
~~~~~~~~~~~~~~~~~

* Lower bound. G0 to G1 and G2 to G3 are both d, and d is shortest at FF.
  With the 5% derate taken early on the line, 0.65 ns gives 0.62 ns, which
  leaves 20 ps for residual skew between the group trees. So d is at least
  0.65 ns at FF.
* Upper bound. G3 lands at 2.5 ns plus the gate and d, and must stay 0.6 ns
  ahead of the next G0 edge at 5.0 ns. At SS the gate adds about 0.04 ns and
  the late derate 5% of d (estimates). At d = 1.8 ns that puts G3 at
  4.43 ns, only 0.57 ns from G0, which fails. At d = 1.65 ns it lands at
  about 4.27 ns and leaves 0.73 ns, or 0.13 ns for skew between the G3 and G0
  trees. So d is at most 1.65 ns at SS.
* Linking the corners. Delay cells are about 2.0 to 2.2 times slower at SS
  than at FF. At a ratio of 2.0, a line of 0.8 ns at FF reaches 1.6 ns at SS,
  inside the ceiling. At 2.2 it reaches 1.65 ns at SS from 0.75 ns at FF, so
  such cells narrow the FF window to 0.65 to 0.75 ns. Each line is 19 RVT
  buffers (HB4xp67) and one shorter trim buffer, HB3xp67 for G1 and HB2xp67
  for G3. With 17 buffers and no trim, the routed stagger check of R3 found
  G1 560.6 ps and G3 526.0 ps after the group before at FF, against 875 ps to
  spare at SS. The lines of R4 leave 680.2 and 645.2 ps at FF and 646.9 ps at
  SS at the closest gaps (``runs/signoff-first.rst``).
* G1 to G2 is not binding. At SS it is 2.5 ns plus the gate minus the derated
  d, at least about 0.8 ns.

The line's length is set from a timing run at both corners, and the stagger
check measures the order and spacing at SS and FF. On the release build R10
the G1 line measures 1.76 ns at SS and 0.86 ns at FF from root to root, above
the estimated ceiling of 1.65 ns, and the measured gaps decide: the closest
are 646.3 ps at SS (G3 to the next G0) and 601.6 ps at FF (G2 to G3). R12,
the build of the current RTL, came out of routing with G2 to G3 at 597.2 ps at
FF, so the post-route ECO stage now puts the line's smallest delay cell at the
end of the G3 line until its own timing reads 605 ps, with G3 held 620 ps
ahead of the next G0 at SS. One cell brings R12 to 632.6 ps at SS (G3 to the
next G0) and 609.0 ps at FF (G2 to G3).

The margin ECO of release 1.1 aims at 620 ps for every gap. Its first build,
E1, kept the lines and left 646.1 ps at SS (G3 to the next G0) and 601.8 ps
at FF (G2 to G3). The FF gap lies between the G2 flops behind clock gates at
the late end of the G2 tree and the report queue's registers at the early end
of G3's, both bulk, and an RVT line buys the FF gap at about three times its
cost in the SS gap from G3 to the next G0: HB4xp67 in RVT is 1.96 times slower
at SS than at FF, and the derates add 10%. In LVT the same cell is 1.77 times
slower. E2 therefore makes the G3 line LVT and lengthens it with LVT cells
until G2 to G3 reaches 640 ps at FF in the ECO's timing, six cells on R10.
The line's slow delay falls while its fast delay rises, and the stagger check
of E2 gives 670.5 ps at FF (G2 to G3) and 682.0 ps at SS (G3 to the next G0)
(``runs/eco-margin.rst``). On R12 the same rule adds six LVT cells, and E4,
the handed-off layout, has its closest gaps at 687.7 ps at SS (G3 to the next
G0) and 674.1 ps at FF (G2 to G3) in the stagger check of S20's build
(``runs/commit-reset-fix.rst``). A new layout would build both lines in LVT
from the start.

Hold between groups
~~~~~~~~~~~~~~~~~~~

A ``clk`` edge reaches G1 d later than G0, so a G1 register would take the
value that a G0 register launched on the same edge. The same holds from G2 to
G3. These two pairs are the only hold risks, each by d. A path from G0, G1 or
``reg_clk`` into G2 or G3 is captured on the same ``clk`` pulse, 2.5 ns after
its launch give or take d, and has no hold risk. Every other pair is a path
of at least half a period less d.

The shift gate
~~~~~~~~~~~~~~

G2's gate is built from plain cells, not an integrated clock gate. Its
enable is a register that is cleared asynchronously while shift
(``test_mode`` and ``scan_en``) is 0 and can be set only by a rising edge of
``clk``. A NOR of ``clk`` and the inverted enable makes the leg.

* The G2 and G3 legs rest low outside shift.
* At shift entry the first rising edge on G2 comes from the first falling edge
  of ``clk``.
* At shift exit the legs fall when the enable clears, and a falling edge
  clocks no register.
* A capture that pulses only ``reg_clk`` leaves the legs low, so the return to
  shift for unload makes no extra edge.

All four roots pass the same select cell in every mode, so the trees start
alike.

Mode changes
~~~~~~~~~~~~

``scan_en`` and ``test_mode`` change only while ``clk`` has been stopped low
for at least 5 ns. The last delayed edge (G3's) lands at most about 4.6 ns
after the last rising edge of ``clk`` at SS (2.5 ns plus d, the gate, the
derate and the G3 tree, 4.62 ns on E4), so no delayed edge is still in flight
when the select moves, and no group sees an extra or a cut edge. This is a
rule for the chip's clock controller and the tester, stated in the integration
notes, and the scan shift simulation changes mode in both directions under it.

Scan
----

There are 16 chains, chains 4g to 4g+3 in group g. Chain lengths are within
5% of each other, and each group holds 22 to 28% of the scan flops.

* Group g holds lane g and set g. The common units are shared out by flop
  count. G0 takes the register file and the Gold generator, G1 the ingest, the
  mask unit and set 0's partial sums in the combiner, G2 the estimate unit,
  the combiner and BIST, and G3 the filter.
* Macros and clock gates are clocked by the group of the registers that drive
  them. The 12 estimate RAMs are in G2, the mask RAM in G1 and the filter RAM
  in G3.
* ``reg_clk`` flops are not staggered. They sit in G0 chains, in contiguous
  segments, with a lockup latch on the launching clock at each crossing
  between ``clk`` and ``reg_clk``. The latch holds the data for half a shift
  period, so the crossing tolerates skew between the two clocks of up to
  about 2.5 ns less the latch delay. The integration notes allow 1.0 ns either
  way at the pins, which leaves over 1 ns for the difference of the two trees.
* Every scan port meets only G0 registers. Each chain of G1, G2 and G3 starts
  with a head of G0 flops and ends in a tail of G0 flops, taken from the G0
  flops nearest its ends, enough to bring it to the common length. The
  remaining G0 flops, with the ``reg_clk`` segments, make chains 0 to 3. The
  scan ports are timed against the clock pin (2.0 ns each way), and their port
  registers all share G0's arrival.
* The two stages of every synchronizer follow each other in their chain, and
  no chain ends on a first stage.
* Flops with an asynchronous reset stay out of the chains. These are the
  stages of the three reset synchronizers and the enable of the G2 gate, 7
  flops in all.

Flops are swapped to SDFH after the floorplan and stitched by location after
global placement. SDFH has only a QN output, so every flop inverts and a chain
with an odd number of flops inverts its data.

Stitching
~~~~~~~~~

The stitch stage (``flow/stitch.tcl``) links each flop's SI to the QN of the
flop before it. A link from G0 into G1 and every crossing between ``clk`` and
``reg_clk`` get a lockup latch (DLLx1, open while its clock is low) on the
clock of the launching flop. Such a link costs one shift cycle, like a link
inside a group.

A link from the last G0 head flop into the first flop of a G2 or G3 chain gets
no latch and costs no shift cycle. The G2 or G3 edge comes on the same ``clk``
pulse as the G0 edge, half a period later, so the G2 or G3 flop takes the
value that the G0 flop has just loaded. A chain of G2 or G3 therefore shifts
through in one cycle fewer than it has flops. The G0 flop ahead of the link
always holds the complement of the flop after it, and the value it captures is
overwritten before it is unloaded, so it can be neither loaded nor observed on
its own. A lockup latch would not restore the cycle, because a latch on G0
opens at the G2 edge, which is a new hold race, and is already open at the G3
edge.

Each scan output is driven by an AND of its chain's G0 tail flop and
``test_mode``, placed at the port. The tail flops hold unreset data, and
``scan_out`` must be low while ``test_mode`` is 0.

The stage writes the chain definitions to ``build/flow/chains.txt``. Each
chain has a line with its group, ports, flop count, shift depth (the shift
cycles from ``scan_in`` to ``scan_out``) and the parity of its inversions,
followed by its flops, lockup latches and output gate in order. The scan shift
simulation reads this file. The stitch of placement run P4
(``runs/README.rst``) gave these chains:

.. list-table::
   :header-rows: 1

   * - Chains
     - Group
     - Flops
     - Shift depth
   * - 0 to 3
     - G0, with the ``reg_clk`` flops
     - 905 to 906
     - 905 to 906
   * - 4 to 7
     - G1
     - 925 to 926
     - 925 to 926
   * - 8 to 11
     - G2
     - 906
     - 905
   * - 12 to 15
     - G3
     - 906
     - 905

The lengths differ by 2.3%, and there are 12 lockup latches. By clock, the
groups hold 24.4% (G0), 25.4% (G1), 24.8% (G2) and 24.8% (G3) of the 14,572
scan flops. With the 89 ``reg_clk`` flops (0.6%), G0 holds 25.0%.

In shift the D pins of scan flops are not timed. OpenSTA keeps the Liberty's
unconditional D arc of SDFHx1 even with its SE pin held at 1 by case analysis,
so the shift constraints remove that arc explicitly and give the reason.

Floorplan
---------

Outline
~~~~~~~

The outline is a 1.4:1 die at 52% starting utilization, counting standard
cells and macros against the core area. It is fixed as constants in the flow
settings (``DIE_WIDTH``, ``DIE_HEIGHT``, ``CORE_MARGIN_X``,
``CORE_MARGIN_Y``), derived once from the synthesized netlist of the frozen
RTL with the LEF size of every cell. The floorplan stage stops if a later
netlist fills more than 52% of the fixed core.

.. list-table::
   :header-rows: 1

   * - Item
     - Area (um2)
     - Source
   * - 12 fakeram_256x64
     - 8,427
     - LEF, 16.72 x 42.0 each
   * - fakeram7_64x256
     - 1,556
     - LEF, 33.25 x 46.8
   * - fakeram_256x128
     - 1,404
     - LEF, 16.72 x 84.0
   * - Standard cells
     - 8,669
     - Synthesis of the frozen RTL, 57,856 cells
   * - Total
     - 20,056
     -
   * - Core at 52%
     - 38,570
     - 20,056 / 0.52

Synthesis itself reports 19,818 um2, because it counts the macros at their
Liberty area and not at their LEF size.

The grid sets the steps of each dimension:

* The core's lower left corner lies on a multiple of the row pair (0.54 um) in
  y, so that rows and the M2 tracks keep their usual phase, and of the site
  (0.054 um) in x. A margin of 1.08 um on every side meets both.
* The core height is a whole number of row pairs.
* The die is 1.4 times as wide as it is high. With a height of 2.16 + 0.54 k
  um, 1.4 times the height is a whole number of sites, so the die and the core
  width stay on the site grid.

The smallest such die whose core holds 38,570 um2 is k = 307. The core is
232.956 x 165.78 um (38,619 um2, utilization 51.93% at the floorplan) and the
die is 235.116 x 167.94 um, 39,485 um2, exactly 1.4:1 and within the
39,500 um2 that the specification's goal allows. The next smaller step,
k = 306, leaves a core of 38,369 um2, or 52.3%.

The RAMs stand on the M4 track grid (0.048 um) so that their pins are on
track, which the core edges are not. The estimate RAMs of page 0 therefore end
0.012 um below the north edge of the core and the mask RAM starts 0.024 um
above the south edge. No row fits in such a gap, so the floorplan checks treat
any gap narrower than two halos, to the core edge or between RAMs, as flush.

The outline before the freeze was sized from each netlist on every run, with
the core at 1.4:1 and a margin of 2.16 um. For the netlist before the window
status change that gave a die of 234.14 x 168.48 um (1.390:1).

The first plan estimated 7,500 um2 of cells, which gave a core of
225.5 x 161.1 um. The measured cells are 13% more, and the width moved by 2%,
because the macros are 57% of the area.

Outside the macros the rows are about 32% full at the floorplan (8,475 um2 of
cells in 26,341 um2) and 38% after placement (9,949 um2, with the SDFH scan
flops, taps, stagger cells and repair buffers), before halos and channels are
taken out. Placement run P4 reports 21,336 um2 of cells and macros, 56.6% of
the core. That room is for the fan-in of the tone bus and the estimate reads
into the lanes and sets.

Placement
~~~~~~~~~

Macros and units follow the data flow from west to east, with the estimate
RAMs above the lanes that read them:

* North, centre. The 12 estimate RAMs stand in two rows of six, page 0 in the
  upper row and page 1 in the lower. Each row is three face-to-face pairs, with
  their pins facing a shared channel. Slice 0 pairs are at the west and slice
  2 pairs at the east, so each lane sits under the slice that feeds it. A row
  is 6 x 16.72 = 100.3 um of macro plus three pin channels of 17.28 um (at
  least 14 um), 152.2 um in all, centred in the core with 38.8 um to the west
  edge. The two rows are 84 um high, which leaves 80.2 um below them for the
  lanes, the sets and the mask RAM (46.8 um high).
* West. The ``tone_*`` pins at mid height, with ingest and the Gold generator
  beside them. The tone bus runs east across the lanes on M4 and M6.
* Centre. Lanes 0 to 3 side by side, west to east, directly below the
  estimate RAMs.
* South. The accumulator sets, one under each lane, with the mask RAM on the
  south edge between them.
* East. Combiner, filter and register logic, with the filter-state RAM flush
  with the east edge at mid height and its pins facing west. It leaves a
  channel of 22.1 um to the estimate RAMs.
* ``clk`` and ``rst_n`` enter on the north edge over the middle pin channel of
  the estimate RAMs, and the ``clock_stagger`` cell with its delay lines stands
  in that channel. The stagger cells (41 in P4) are fenced into a region 12 um
  high at the north end of the channel, which its soft blockage leaves open.
  This keeps the extra clock cells away from the lanes and sets, where the
  current density is highest.

Macro rules:

* Macros are flush with the core edge or at least 14 um from it.
* Channels between macros are at least 14 um wide, or hard blockages with no
  rows and no cells. ASAP7 rows shorter than 14 um beside a macro get no taps,
  and hold buffers and wrapper registers for the SRAM pins must be placed
  there.
* Orientation is R0 or MY only.
* Every macro has a halo of 1.08 um, and the pin channels carry soft
  blockages.
* Every macro stands on the M4 track pitch (0.048 um) in y. The RAM pins lie
  on M4 at a multiple of that pitch from the macro's origin, and off it the
  detailed router finds no track to a pin. The first routing run (R1, on the
  eight-set netlist) stopped on 1,935 such pins. The floorplan stage now stops
  if any macro signal pin lies off an M4 track.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Interface
     - Ports
     - Pins
   * - West
     - Tone input, at mid height
     - ``tone_*``
     - 155
   * - North
     - Estimate write port, one slice of ``est_data`` over each RAM column,
       and the core clock and reset over the middle channel
     - ``est_*``, ``clk``, ``rst_n``
     - 206
   * - East
     - Reports above the filter RAM, register port with its clock and reset
       below it
     - ``rpt_*``, ``reg_*``
     - 148
   * - South
     - Test, ``scan_out`` east of the mask RAM and the other test pins west
       of it
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - 34

Pins are on M4 on the west and east edges and on M5 on the north and south
edges. The busiest edge, the north, has 206 pins over 152 um of estimate
RAMs. That is about 0.74 um a pin, more than fifteen M5 tracks.

Routing
-------

* Signals use M1 to M7. M8 and M9 carry power only.
* Every third M7 track across the whole block is left free for the chip's
  feedthroughs between the FFT and the decoder. The floorplan puts
  obstructions on those tracks, and the global router sees M7 at two thirds of
  its capacity. Nothing else, power included, may use a reserved track.
* M7 tracks lie on the kit's grid at x = 0.016 + 0.064 k um from the die
  origin, and the reserved ones are those with k a multiple of three, one
  every 192 nm.
* Macros block M1 to M4, so buses over them use M5 to M7.

Power grid and IR
-----------------

Grid
~~~~

* M1 and M2 rails follow the rows.
* M5 and M6 straps cover the core, and a macro grid reaches the macros' M4
  supply pins.
* M8 horizontal straps, 2.0 um wide (the layer's widest), cross the core over
  every second M6 strap pair, VDD and VSS in turn. M9 vertical straps, 2.4 um
  wide, run four under each pad and a mesh of four between the pad columns.
  There are no M7 straps.
* M6 reaches M8 through via stacks placed by script only on unreserved M7
  tracks, the two free tracks of every three.

Strap widths and pitches follow the current they carry, as in *IR drop
analysis, decoupling capacitors, power strap design, electromigration, and PDN
simulation*, section 4 (Power Strap Design). We set the intermediate strap
pitch from the first IR run.

Bump array
~~~~~~~~~~

The bumps form one 50 um array over the block, registered to the die centre.
With the die origin at (0, 0):

* Bump (i, j) is at x = 17.558 + 50 i um and y = 8.97 + 50 j um, so that the
  outer columns stand 17.558 um from the west and east edges and the outer rows
  8.97 um from the south and north edges.
* It is VDD where i + j is even and VSS where i + j is odd, a checkerboard.
* Pads are 16 um square.

Each rail has one bump per 5,000 um2. Over the die of 235.116 x 167.94 um lie 20
pads in 5 columns and 4 rows, 10 on each rail. The sign-off sources are the M9
straps under each pad, on the net of that bump.

We first placed the array at x = 25 + 50 i um and y = 25 + 50 j um. Three rows
then fell on the die and the north 43 um lay beyond the last one, and the
full-rate drop peaked there, over the top row of estimate RAMs and in the
channel between them (2.44% on VDD and 2.73% on VSS in sign-off S4, against
2.4%). Registered to the centre, the array puts a fourth row over the RAMs, and
no cell lies more than 25 um north or south of a row.

IR budget
~~~~~~~~~

The limit is 3% of the supply per rail at 1.25 times the power of each
workload. Static drop is the current times the path resistance (*IR drop
analysis, decoupling capacitors, power strap design, electromigration, and
PDN simulation*, section 2, IR Drop Analysis), so at a fixed grid it is linear
in power. The limit is therefore 3% / 1.25 = 2.4% at the power that sign-off
computes, and this is the locked figure.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Supply at SS
     - 0.63 V
   * - Drop limit at 1.0x power
     - 2.4%, 15.1 mV a rail
   * - Drop limit at 1.25x power
     - 3%, 18.9 mV a rail
   * - Power at SS, full-rate workload (estimate)
     - 55 mW (macros 21, clock 25, logic 8, leakage 1), about 1.5 W/mm2
   * - Rail current at 1.0x and 1.25x (estimate)
     - 87 mA and 109 mA
   * - Current a bump at 1.0x (estimate)
     - 11 mA on VDD, 12.5 mA on VSS

Power is taken at SS (0.63 V, 100 C), where leakage is about seven times TT and
the targets are set. Both figures come from the sign-off command on the same
final database:

* Full rate. Back-to-back full-rate symbols with eight resources in a slot,
  every set measuring in every window (four resources a symbol at
  ``N_ACC`` = 4), in the main run. Each macro counts the kit's fakeram
  Liberty power plus the specification's 1.5 mW (``runs/power-breakdown.rst``).
* Shift. Random-fill shift at 200 MHz, each macro at Liberty's power plus
  0.1 mW, in a ``-D`` variant of the same configuration with the power mode
  set to shift.

The grid is checked against the current of these two workloads as the
placement distributes it, not against a uniform worst case, as in
*Workload-Aware Early-Stage Power Delivery Network Optimization via
Architectural Power Traces*, section 3. Sign-off takes each instance's power
from the gate-level workload, so the map follows the floorplan.

Via stacks
~~~~~~~~~~

Current from M8 to M6 passes one V7 and one V6 cut in series, about 8.2 ohm
each in the platform's parasitic settings (estimate), so about 16.4 ohm a cut
pair. We first gave the stacks 1 mV of the 18.9 mV at 1.25 times power and
sized them for an estimated 110 mA a rail (``RAIL_CURRENT_MA``), which needs
0.110 x 16.4 / 0.001 = 1,800 cut pairs in parallel a rail.

The measured current is higher. Sign-off S7 on R10 sums 141.3 mA through the
stacks of each rail at full rate, and the margin ECO's layouts E1 and E2
(sign-off S8 and S9) the same, since they leave the grid as it is. At 1.25
times that is 176.6 mA, which by the same rule needs 0.1766 x 16.4 / 0.001 =
2,896 cut pairs a rail. The grid of R10, E1 and E2 has 2,760 stacks of four
cuts on the 15 M8 straps of each rail, 11,040 cut pairs, 3.8 times that count.

The current does not spread evenly, though. The stacks next to the bumps carry
most of it, and sign-off's current reports of S8 and S9 give the worst stack
0.347 mA on VDD and 0.399 mA on VSS at full rate, against a mean of 51 uA.

.. list-table::
   :header-rows: 1

   * - Stack current (S8, S9)
     - At 1.0 times power
     - At 1.25 times power
   * - Mean a stack, a rail
     - 51 uA, 12.8 uA a cut pair
     - 64 uA, 16.0 uA a cut pair
   * - Worst stack, VSS
     - 0.399 mA, 100 uA a cut pair
     - 0.499 mA, 125 uA a cut pair
   * - Drop across the worst stack
     - 1.6 mV
     - 2.0 mV

So the worst stack takes twice the 1 mV planned for the stacks, and the even
sizing rule understates it by a factor of eight. R12 and E4 have the same
grid and stacks, and their stack currents were not evaluated again. The whole
path passes: E4 drops 2.02% on VDD and 2.08% on VSS at full rate (S20)
against 2.4%, which leaves 0.38 and 0.32 points (2.4 and 2.0 mV at the
computed power, 3.0 and 2.5 mV at 1.25 times). Against the ECO's own 2.2%
the margin is 0.18 and 0.12 points. More stacks near the bumps would lower
the worst stack's share, but the free M7 sites there are already used, so the
grid keeps its count.
``RAIL_CURRENT_MA`` stays at 110 in the frozen flow settings, where it only
scales the current per cut that the power grid stage prints.

A 2.0 um M8 strap spans 31 M7 tracks, of which 20 or 21 are free, so sites
are not short. The kit's technology LEF gives no current-density limit, so
electromigration is not judged.

Timing and sign-off
-------------------

The block is flat. It is a single level with one configuration and no
hardened partitions below it, so the check of flat timing across a hierarchy
does not apply, and the whole IR limit belongs to this level.

* Three modes (func, shift, capture) at SS and FF, with 5% OCV derate and
  extracted parasitics. Power and IR at SS only.
* The flow's constraints leave ``scan_en`` and ``test_mode`` free and time
  shift through the gates. The sign-off mode files hold them by case analysis.
* Before the clock tree is built, an OpenSTA run checks that all four groups,
  and every scan flop, have a clock arrival in shift at both corners.
* The SRAM inputs need about 50 ps of hold at every corner. We clock the macros
  ahead of their drivers after the tree instead of buffering every pin.
* Sign-off judges slew and load on every net, the scan enable's tree too,
  which case analysis holds constant in every mode. Design repair at global
  route and after routing therefore runs with the test pins free in func.
* A scripted ECO stage follows detailed routing. It reads the routed database
  and its extraction, repairs slew and load with 10% in hand, legalizes only
  the new and resized cells, and routes again only the nets that they touch.

The project's own scripts measure what the sign-off command does not:
utilization, SLVT share, hold-buffer area, chain lengths and group shares, the
stagger order and spacing at both corners, the M7 track reservation, a scan
shift simulation through every chain, the four-state reset simulation and
memory BIST on the netlist. The IR maps are drawn from the command's own
voltage files.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
   * - Core clock
     - 888.8 ps, uncertainty 25 ps setup and 8 ps hold, 5% OCV derate
   * - Shift clock
     - 5.0 ns, uncertainty 100 ps setup and 8 ps hold
   * - Register clock
     - 4.0 ns, uncertainty as the core clock
   * - Inputs, from the mean clock arrival
     - Tone 360 ps, estimate 440 ps, register port 1.8 ns
   * - Outputs, from the mean clock arrival
     - Reports 480 ps, register port 1.8 ns
   * - Scan ports
     - 2.0 ns each way, against the clock pin
   * - Throughput
     - 3,276 cycles a symbol, limit 3,300
   * - Latency
     - 10 cycles, limit 12
   * - Cells
     - 57,052 at ``N_ACC`` = 4, ceiling 100,000 (57,856 at the RTL freeze:
       lanes 16.9k, sets 9.7k, register file 9.2k, combiner 6.9k, rest
       15.1k)
   * - Threshold voltage
     - SLVT at most 28% of cells
   * - Hold buffers
     - Under 10% of cell area
   * - Stagger
     - Order G0 to G3, at least 0.6 ns apart, d 0.65 to 0.8 ns at FF and at
       most 1.65 ns at SS
   * - IR
     - 2.4% at 1.0x power (3% at 1.25x), each rail, both workloads

Risks
-----

* The tone bus and the estimate reads fan into four lanes and then into
  ``N_ACC`` sets, under 14 macros that push the buses onto M5 to M7 with a
  third of M7 gone. We judge congestion at global route before anything else.
* The accumulator update at SS even when split. A 44-bit add that is not split
  needs LVT or faster cells.
* Hold at FF in shift between a group and its delayed partner, and at the scan
  ports.
* The delay lines and stagger cells add clock power where IR is already worst.

RTL freeze
----------

The RTL was first frozen at commit a9c4679, whose last change set the length
of the stagger delay lines from the routed stagger check. Sign-off run S3
(``runs/signoff-first.rst``) ran on the layout of this RTL. From there on an
RTL change needs a reason from a report, a review or a failing test, and its
commit names that reason.

One such change followed. With reports held across a window's end, the
window status waited for the combiner and ``SNAP_LATENCY`` read 255 against
12 (design review case g). The status now loads when the sums are final, and
the totals are read from the sums until the combiner takes its copy. The RTL
is frozen again at commit 630be45, and the outline above is derived from its
synthesized netlist. The register port's reset handling was later mended in
``rtl/cli_regs.sv`` alone (commits f5cf196 and aea7510, design review cases
r-1 and r-2, ``runs/reset-fix.rst``), and a mask commit cut by a core reset
in ``rtl/cli_regs.sv``, ``rtl/cli_mask.sv`` and ``rtl/gorzowa_cli.sv``
(commit 2dc3a76, case r-3, ``runs/commit-reset-fix.rst``). The outline stays
as derived.

Measured results
----------------

Figures above marked as estimates are planning figures. The measured figures
that the sections above use are these. Every run is recorded in ``runs/``,
and the README's table holds the targets against the latest results.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Cells, registers
     - 57,052 cells (14 macros), 14,651 registers
     - Synthesis of the current RTL, the netlist of R12
   * - Cell area
     - 19,764 um2 with the macros at Liberty area (synthesis estimate);
       11,387 um2 of macros by their LEF; 10,570 um2 of standard cells
       after the ECO
     - Same synthesis; S20 on E4
   * - Threshold voltage share of the cells
     - SLVT 5.2% (synthesis); SLVT 13.7% after routing
     - Same synthesis; ``make check-vt-final`` on R12 and E4
   * - Cells at other set counts
     - 57,686 (4, first synthesis), 69,221 (6), 80,385 (8), 103,584 (12)
     - Trial synthesis, ``runs/sizing.rst``
   * - Core and die
     - 232.956 x 165.78 um, 235.116 x 167.94 um (fixed)
     - Floorplan of R12
   * - Utilization
     - 55.8% after placement and stitching (R12), 57.3% routed (E4)
     - Floorplan checks of ``make signoff`` (S20)
   * - Placed setup WNS
     - -82.4 ps (flow constraints, SS, estimated wires, ideal clocks), the
       read path into the register port, met after the tree
     - R10
   * - Chains
     - 905 to 926 flops (2.3%), groups 24.4 to 25.3%
     - Stitch of R12
   * - Via stacks
     - 11,040 cut pairs on each rail; worst stack 0.399 mA at full rate on
       E2, not evaluated on E4
     - Power grid of R10 and R12; current reports of S8 and S9
   * - Static IR drop, full-rate workload
     - VDD 2.02%, VSS 2.08% (limit 2.4%, ECO goal 2.2%), 89.5 mW
     - Sign-off S20 on E4
   * - Static IR drop, shift workload
     - VDD 0.41%, VSS 0.40%, 21.2 mW
     - Shift variant of S20 on E4
   * - Port skew in func at SS
     - 32.0 ps (limit 44.4 ps, ECO target 40 ps)
     - S20 on E4
   * - Stagger, closest gaps
     - 687.7 ps at SS, 674.1 ps at FF (ECO target 620 ps); R12 had 632.6
       and 609.0 ps
     - Stagger check on E4 and on R12 (build of S20)
