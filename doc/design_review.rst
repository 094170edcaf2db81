Gorzowa-CLI design review
=========================

The plan was reviewed before any design work, independently of its writing
and from the requirements and the plan alone. Concrete cases were worked
through it step by step: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans and the
design's own hazards. Its budgets were recomputed, and a fault was recorded
only with a case that shows it. The plan was then fixed. A second reading of
the fixed plan found six more cases (a to f), which were settled the same way.
Case g was found by a failing bench test after the RTL freeze.

Every fix below is in the plan or in ``interface.rst``. The last column names
the test or run planned to cover each case.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - ``rst_n`` falls 0.3 ns after an edge in mid-symbol. The synchronously
       reset ``tone_tready`` is still 1 at the next edge, so the FFT hands
       over a tone that stage 1 drops as it resets. ``est_ready``,
       ``rpt_valid`` and ``reg_ack`` fail alike, and keep their value while
       the clock is stopped.
     - High
     - Each handshake output is ANDed with its domain's asynchronously
       asserted reset.
     - Bench runs ``test=reset_core`` and ``test=reset_reg``. Four-state
       simulation with ``clk`` stopped during reset.
   * - 2
     - The core acknowledges a read at 2.7 ns and resets at 4.5 ns. At 8 ns
       the register side still sees the acknowledge and returns the reset
       value without error. A request raised during a core reset is never
       answered.
     - High
     - The core reset is synchronized into ``reg_clk``. Requests during it
       get ``reg_err`` at once, the core's read data keep no reset, so an
       acknowledge in flight returns the data of the access that it ends,
       and a new request is taken only after request and acknowledge were
       both low.
     - Bench runs ``test=reset_core`` and ``test=reset_reg``.
   * - 3
     - A mode change with ``clk`` high moves the G2 and G3 select from a low
       to a high input, a rising edge while ``scan_en`` settles. With ``clk``
       low but within 2.5 ns plus d of its last edge, G3's edge is cut in its
       delay line. At d = 1.8 ns at SS, G3 leads the next G0 edge by only
       0.57 ns.
     - High
     - ``scan_en`` and ``test_mode`` change only with ``clk`` stopped low for
       at least 5 ns, a rule for the chip. d is 0.65 to 0.8 ns at FF and at
       most 1.65 ns at SS, judged on rising edges at the registers.
     - Scan shift simulation through every chain with mode changes both
       ways. Stagger check at SS and FF.
   * - 4
     - At ``N_ACC`` = 8, resources R0 to R7 on symbols 0 to 3 and R8 to R15
       on symbols 7 to 10 never exceed eight a symbol. With one mask per set
       per slot, R8 to R15 are summed over the PRBs of R0 to R7. A resource on
       symbol 13 straddles into the next slot and needs the outgoing page.
     - High
     - 24 masks a page in groups, a per-symbol table that maps sets to masks,
       and the outgoing page kept readable for one symbol past the boundary.
     - Bench run ``test=masks``.
   * - 5
     - The kit's models of fakeram_256x64 and fakeram_256x128 OR the write
       data into the old word and drive X on a cycle without a read. March C-
       fails its first read of zeros on 13 macros, and the second write of an
       estimate page or an IIR state is corrupted.
     - High
     - Own model of each macro type with a plain overwrite, and read data
       held in the wrapper.
     - Bench runs ``test=mbist`` and ``test=mbist_stuck``. BIST simulation
       on the netlist.
   * - 6
     - OpenSTA passes no edge through an integrated clock gate whose enable
       or test enable is held at 1. With ``scan_en`` = 1 the flow sees G2,
       G3 and every gated register unclocked in shift and repairs none of
       their hold.
     - High
     - G2's gate is built from plain cells, not an integrated clock gate.
       The flow's constraints leave
       ``scan_en`` and ``test_mode`` free, and the sign-off mode files hold
       them by case analysis.
     - OpenSTA arrival check before the clock tree, at both corners.
       Sign-off shift slack.
   * - 7
     - Engine fetches, register writes in any cycle and BIST share the mask
       RAM's single port, and a 32-bit register write would overwrite all 256
       bits of a word.
     - Medium
     - 256-bit write staging committed by one write at a free cycle, engine
       priority with fetches issued ahead, and BIST only while the engine is
       idle.
     - Bench run ``test=masks``, with mask writes during a burst and a
       refused BIST start.
   * - 8
     - An FFT that delivers tones in bin order (1638 to 3275, then 0 to
       1637), a short symbol or a missing ``tone_tlast`` defeat the
       read-ahead, the Gold position and the single snapshot.
     - Medium
     - The legal stream is tones 0 to 3275 in ascending order with
       ``tone_tlast`` on 3275. Anything else is a counted stream error, the
       symbol is discarded and the engine restarts at the next tone 0.
     - Bench run ``test=stream``.
   * - 9
     - The plan took power at SS in one place and at TT, with a separate shift
       script, in another. At TT leakage is a seventh of SS and macro current
       1.23 times lower, so the drop is understated.
     - Medium
     - Both IR figures come from the sign-off command at SS. The shift figure
       is a variant of the same configuration.
     - Sign-off IR runs of both workloads on one database.
   * - 10
     - Under a 1.6 um M8 strap a via stack from M6 covers 25 M7 tracks, 8 of
       them reserved for the chip.
     - Medium
     - Stacks are placed by script on unreserved tracks only, and their count
       is checked against the rail current of about 100 mA.
     - M7 reservation check of the floorplan check script. The IR figure.
   * - 11
     - Macro pin channels of 12 um hold rows that get no taps, and the hold
       buffers for the SRAM pins are placed there.
     - Medium
     - Channels at least 14 um wide, or hard blockages with no rows and no
       cells.
     - Tap rule of ``signoff --early``. The floorplan check.
   * - 12
     - Two 50 um bump lattices offset by (25, 25) put VDD 35 um from VSS. If
       50 um is the array pitch, each rail has half the bumps and the drop
       roughly doubles to about 2.5%.
     - Medium
     - One 50 um checkerboard, registered to the die centre, with bump
       (i, j) at x = 17.558 + 50 i um and y = 8.97 + 50 j um from the die
       origin, VDD where i + j is even, 16 um pads, sources on the M9 straps
       under each pad.
     - Sign-off IR runs of both workloads.
   * - 13
     - A 44-bit add with its resource select maps to about 1.2 ns in RVT and
       0.89 ns in LVT at SS, against a period of 888.8 ps.
     - Medium
     - The add is split at bit 22 with the carry registered. Every set still
       updates once a cycle, and the latency is 10 of 12 cycles.
     - Placed timing at SS. The latency figure of the workload run.
   * - 14
     - The upper half of PRB 272 read odd-bank word 136, which is never
       written, and the lower half of PRB 0 needs PRB -1. The fields of
       antennas 1 and 2 straddle two slices.
     - Low
     - The edge PRB's estimate is held. Lanes 1 and 2 read two slices.
     - Bench run ``test=stream``, compared with the model on tones 0 to 5
       and 3270 to 3275 of every symbol. Four-state simulation.
   * - a
     - A capture pulses only ``reg_clk``. The shift gate's enable is still
       set, so the G2 and G3 legs rest high after shift. When ``scan_en``
       rises for unload, the select returns to a high leg and G2 and G3 see
       an extra rising edge.
     - High
     - The gate's enable is cleared asynchronously while shift is 0 and can
       be set only while ``clk`` is high, so the legs rest low.
     - Scan shift simulation with shift, a capture on ``reg_clk`` alone, and
       shift.
   * - b
     - Registers behind a functional clock gate are not timed in shift
       sign-off, because an integrated clock gate with its test enable held
       at 1 passes no edge in OpenSTA.
     - High
     - ``clock_gate`` is built from a latch and an AND cell.
     - Sign-off shift slack. The check that every scan flop has a clock
       arrival in shift.
   * - c
     - ``reg_clk`` scan flops belong to no group, and nothing protects a
       chain where it crosses between ``clk`` and ``reg_clk``.
     - High
     - ``reg_clk`` flops sit in contiguous segments of G0 chains, with a
       lockup latch on the launching clock at each crossing. The integration
       notes state the allowed skew between the ``clk`` and ``reg_clk`` pins
       in shift.
     - Scan shift simulation through every chain. Shift timing.
   * - d
     - Estimates of 12 bits in tone units rebuild at most a quarter of the
       tone range, so a strong serving signal is not cancelled.
     - Medium
     - ``EST_SHIFT`` (0 to 4) shifts the rebuilt RS left per page and is
       captured with the page's ``est_last``. The rebuilt value is sized for
       the full 16-bit tone range, and the residual is saturated to 17 bits.
     - Bench run ``test=regs`` for the effect of ``EST_SHIFT``. The workload
       with large estimates.
   * - e
     - A discarded symbol lowers the occasion's average and corrupts the
       filter state.
     - Medium
     - An occasion that uses a discarded or missing window closes at its
       scheduled end without updating the filter, and its report words carry
       the invalid flag. A symbol that is not the successor of the previous
       one closes every open occasion as invalid.
     - Bench run ``test=stream``.
   * - f
     - After a register-domain reset, an acknowledge left over from the old
       access completes a new request.
     - High
     - A core-idle signal is synchronized into ``reg_clk``. After the reset
       no request is accepted until the core side is idle, and the core
       finishes the abandoned access without acknowledging it.
     - Bench run ``test=reset_reg``, with the reset during a waiting mask
       commit and a request in the first cycle after release.
   * - g
     - ``rpt_ready`` is held low across a window boundary, so the reports of
       the previous window's closes cannot drain. The window's sums are final
       10 cycles after its last tone, but the snapshot that makes them visible
       waits until the combiner takes the window, which waits for the filter
       and so for the reports. Its totals become valid hundreds of cycles
       after the last tone (``SNAP_LATENCY`` reads 255), against 12.
     - Medium
     - The window status (``SNAP_INFO``, ``SNAP_LATENCY`` and the totals)
       is shown when the sums are final, whatever the combiner, the filter or
       the report queue are doing, and the combiner takes its own copy later.
       While the combiner still holds the window before the previous one, the
       next tone 0 waits, and no report is lost or reordered. An RTL change
       after freeze (commit 630be45).
     - Bench run ``test=backpressure``, which holds ``rpt_ready`` low across
       window ends at full rate and checks every window's status against the
       model, ``SNAP_LATENCY`` at most 12. ``make check-snap-held``. Both fail
       on the earlier RTL (``SNAP_LATENCY`` 255).

The review also recomputed these and found them sound: the core of about
36,000 um2 (225 x 161 um), the pin counts per edge, the data and energy
widths, the word counts of the estimate banks and the filter RAM, the
throughput of 3,276 cycles a symbol, the combiner and filter rates, the
fakeram clock-to-output (218 ps) and setup (50 ps), the shift hold pairs (only
G0 to G1 and G2 to G3) and the IR scaling of 3% at 1.25 times power to 2.4%.

Derivative gorzowa_cli_r8
-------------------------

The plan of the eight-set derivative (``gorzowa_cli_r8.rst``) was reviewed in
the same way before its first synthesis, and two faults were found.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - r8-1
     - At eight sets G0 gains set 1, its partial-sum ring and the register
       file's extra schedule entries, because the group of each common unit
       is a constant in ``rtl/gorzowa_cli.sv`` and set j takes group 4j/8.
       The first eight-set synthesis puts 6,191 of 21,019 flops (29.5%) into
       G0, against 22 to 28%.
     - High
     - Patch 02 of ``r8/patches`` moves set 1's ring to G3 and the Gold
       generator to G2, from the table of flops per group at eight sets:
       G0 26.6%, G1 24.1%, G2 24.2%, G3 25.1% by that count.
     - The chain and group check on the derivative's stitch (D1: G0 26.2%,
       G1 24.0%, G2 24.2%, G3 25.1%, chains within 0.7%, pass), equivalence
       of the synthesized, stitched and routed netlists with the patched RTL
       (EQUIVALENT), and the bench on the patched RTL (12 of 12 runs pass).
   * - r8-2
     - The derivative's die holds the same 5 x 4 pads as gorzowa_cli's, so
       the current a bump rises with power, and the worst point of R10 lay
       at the clock root under a VSS pad, far from VDD M9. Scaled from R10
       the drop reaches 2.9 to 3.2%, against 2.4%.
     - High
     - The stagger stands where the VDD pad of row 2 and the VSS pad of row
       3 of the middle column meet, and the tree stage moves large clock
       buffers off crowded rail segments far from VDD M9. After the first
       sign-off, whose drop peaked in the top row of the middle RAM channel,
       the M5 and M6 straps were set every 3.6 um, which brings M8 within
       3 um of the core's top and bottom rows.
     - The grid probe at placement and sign-off's IR on both workloads. D1
       (straps every 5.4 um): probe 1.73% and 1.68%, sign-off S10 VDD 2.58%
       and VSS 2.23% at full rate, a fail. D4 (every 3.6 um): probe 1.01%
       and 1.09%, sign-off S12 1.42% and 1.45% at full rate, a pass, and the
       shift workload's variant on D4 (``runs/r8-closure.rst``).

Hand-off of release 2.0
-----------------------

Release 2.0 was read as a chip team taking the block would read it, and
rebuilt once from a clean checkout. Two more faults were found, each with the
run that shows it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - h-1
     - S14's report gives 88.73 mW with the macros at 65.24 mW. Sign-off adds
       ``power.macro_mw`` to the power that the kit's fakeram Liberty already
       gives each macro, 3.16 mW at full rate (the clock pin's energy on
       every edge and leakage), so each macro counts 4.66 mW. The README and
       the integration notes stated the macros at 1.5 mW, and the
       derivative's notes explained its 93.8 mW by closed set clock gates.
     - Medium
     - The power of every sign-off run is split by kind and by unit
       (``scripts/power_breakdown.py``). The notes give the judged power, on
       which the drop is signed off, and the power with each macro at the
       specification's figure alone, derived from the same run, which the
       chip's power budget takes. The derivative's explanation is the
       measured one, and the ungated register file and RAM clocks are
       listed as power weaknesses.
     - ``make power-breakdown`` on S16 and S17 and their shift variants
       (``runs/power-breakdown.rst``), and its bad case
       ``check-power-breakdown-bad``.
   * - h-2
     - The deck checked 245 of E2's 408 windows over eight runs and 237 of
       D4's 494 over four. The windows left lie mostly over and between the
       estimate RAMs and over the filter and mask RAMs, where M5 to M7 carry
       the RAM buses, the M8 and M9 grid crosses the RAMs and the clock root
       sits.
     - Medium
     - Further seeds on both layouts, until the session's time ran out (four
       runs in a row without a new window were not reached), and a class
       and a map for every window (``scripts/drc_window_map.py``). The
       README states how many windows the deck checked and that the router's
       own check alone covers the rest.
     - ``signoff run --only drc`` with seeds 9 to 26 on E2 and 5 to 19 on
       D4, all passing: 303 of 408 and 347 of 494 windows checked, 105 and
       147 never (``runs/drc-coverage.rst``), and ``check-drc-map-bad``.

Resets at a clock edge
----------------------

Both resets may fall at any instant, so a reset synchronizer's output can
change inside the setup and hold window of an edge. A reading of the register
port found two faults of this kind (r-1, r-2), and a reading of the mask
commit a third (r-3). A zero-delay simulation resolves every flop alike and
cannot show them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - r-1
     - ``reg_rst_n`` falls just before the ``reg_clk`` edge that forwards a
       write. The request flop and the 45 unreset access fields, whose
       enable took the register reset, resolve on their own, so the core
       can write an address or data that the host never sent.
     - High
     - The fields load on the forward alone, which comes from flops of
       ``reg_clk``, so they always hold the host's request when the request
       can rise.
     - ``make check-port-reset``, scenario a, which fails on the port from
       before the fix (``check-port-reset-bad``).
   * - r-2
     - ``rst_n`` falls just before the edge that forwards a request. The
       request flop and the port's state take the core reset's view on their
       own, so the request can stay high after the error answer and the core
       waits for it to fall for ever. Seeing the core reset two flops later
       alone still lets a request forwarded in those edges be served after
       a short core reset and answered with ``reg_err``.
     - High
     - The port sees the core reset through two more flops. The core holds
       a reset flag until the port has failed any request it forwarded and
       seen the flag fall, and serves nothing meanwhile. The acknowledge
       keeps no core reset and is taken ahead of the flag.
     - ``make check-port-reset``, scenarios b and c, long and short core
       resets. The simulator takes an unknown reset condition as false, so
       the split of case r-2 itself is not reproduced. The bad cases show
       the port with the core reset merely delayed (a write served after a
       short reset and failed) and without the fail of a forwarded access
       (no request served after the reset).
   * - r-3
     - ``rst_n`` falls so that the reset copies of the register core or the
       mask unit take it at the ``clk`` edge of a commit's RAM write. The
       RAM has no reset and writes the word, while the done flag is held
       by the mask unit's reset or the core has already left its commit
       state, so the commit is answered with ``reg_err``. The two copies can
       take the reset one edge apart, so gating the write with the mask
       unit's own copy still fails when the core's copy falls first.
     - High
     - The core's commit request is ANDed with the core's own reset copy,
       and the done flag follows the write with no reset. The write, the
       done flag and the acknowledge then follow from one decision.
     - ``make check-commit-reset``: 8 seeds, ``rst_n`` in the race window of
       each ``clk`` edge of a commit, each reset copy resolved on its own.
       ``check-commit-reset-bad`` fails on the block from before the fix
       and on the write gated by the mask unit's copy.
