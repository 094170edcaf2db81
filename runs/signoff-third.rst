Third sign-off runs
===================

These runs close the block on the RTL frozen at commit 630be45 and the fixed
outline. R10 is the release build: a clean checkout of commit 21ef1af with an
empty ``build/``, taken through ``make signoff SIGNOFF_RUN_FLAGS=--record`` and
``make views``. S7 is its whole sign-off run, recorded. The shift workload ran
as ``-D power=shift --only power,ir`` on the same database, and the release
bars as ``--release`` with their own output folder.

What changed since S6
---------------------

* Window status (design review case g). With ``rpt_ready`` held low across a
  window's end, the status waited for the combiner and ``SNAP_LATENCY`` read
  255 (``make check-snap-held`` failed). The status now loads when the sums
  are final and the totals are read from the sums until the combiner takes
  its copy. Synthesis grew from 55,919 to 57,856 cells (19,862 to 20,056 um2
  with the macros at their LEF size).
* Outline. The die is fixed at 235.116 x 167.94 um (1.4:1, 39,485 um2), the
  core 1.08 um inside, derived in the plan from the frozen netlist at 52%
  (51.93% in the fixed core). The bumps are registered to the new die centre.
* Power grid. One M9 strap of each rail in each edge band that the mesh left
  empty. On R8's placement and power this took VSS from 2.29% to 2.05%, by the
  grid analysis with sign-off's per-instance power.
* Shift constraints. G1 to G3 are generated clocks at their mux outputs, and
  the functional ports are timed at the pin with the lock's shift budgets. On
  R8 this passed port skew and output hold in shift and failed output setup in
  shift (-0.097 ns at SS), which R8's flow had not repaired.
* Clock tree. See the R9 runs below.

The R9 runs
-----------

R9a took the new netlist and outline to detailed routing with no overflow and
no router violation, but with func hold misses at the report outputs (-8.4 ps
at SS, -17.2 ps at FF, 59 endpoints). The tree had come out with G3 40 ps
before the other groups, and the report queue's registers at the near end of
G3's tree, 45 ps before the mean arrival at SS, against sign-off's port skew
limit of 44 ps in func. Hold repair at those outputs could not add delay,
because the same paths are now timed at the pin in shift, where G3 launches
2.5 ns plus its delay line after the edge.

::

  clock G0      3574    407.8   441.8   456.7   192.0   209.4   218.4
  clock G3      3637    349.2   402.2   434.2   163.8   189.7   206.0
  rpt_data[27] (output)                 221.2  207.3  -13.9 (VIOLATED)

Balancing every group to the latest (R9b) and to the mean of all registers
(R9c) moved other port registers out of line (the tone input registers came
57 ps late in R9b, and R9c still missed hold at the report outputs by 4.8 ps).
A clock buffer ahead of each early port register (R9d) broke shift setup at
the report outputs (-82 ps at SS), because that buffer also delays the shift
edge. R9e judges each group by the mean arrival of its port registers and
delays an early group on its stagger mux's functional input, which shift does
not use: G3 got two buffers (49 ps). Input-only port registers still more than
30 ps early get a buffer on their leaf net. The ECO stage now also repairs hold
with 5 ps in hand. R9e ended clean in every mode at SS and FF in the flow's
extraction, with port registers -33 to +30 ps from the mean at SS.

The stagger check then found G3 only 548 ps after G2 at FF on R9e: the tree
builder had put four buffers on the G2 gate's output, 60 ps ahead of the G2
mux. The tree stage now keeps every net inside the stagger, apart from the four
group roots. R10 is R9e with that change.

S7
--

S7 is the whole sign-off run of the release build R10, with ``--record``. It
started after the project's own checks and took about 50 minutes.

::

  SIGNOFF OPEN gorzowa_cli (not signed off): 26 passed; open: gatesim; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  figures: bench_symbol_cycles=3276 bench_totals_latency_cycles=10
  synth_cells=57842 die_area_um2=39485 core_area_um2=38619
  cell_area_um2=10611 power_mw=88.72 setup_slack_ns=0 hold_slack_ns=0.009263

The lock check reads ``not applicable`` in a clean checkout, because the
locked limits are compared only beside the project's own checkout (in CI
``signoff run --only lock`` compares them). ``signoff/gorzowa_cli.limits.toml``
is the locked file as copied.

.. list-table::
   :header-rows: 1

   * - Check
     - S6 on R8
     - S7 on R10
   * - slack
     - Open: ``output_hold/shift/SS`` -1.272 ns (``tool:`` row)
     - Pass, 81 of 81
   * - clocks
     - Open: ``port_skew/shift/SS/clk`` 0.837 ns, 96 of 96 over
       (``tool:`` row)
     - Pass: func 44.35 ps of 44.44 at SS, shift at most 43.8 ps of 250
       (``clk_g3``)
   * - ir, functional workload
     - VDD 2.24%, VSS 2.29%
     - VDD 2.34% at ``ram_clock5214`` (110.6, 154.7), VSS 2.08% at
       ``ram_clock5220`` (110.4, 123.7)
   * - gatesim
     - Open, ``scan_out is 1e18`` at 10242.55 ns (``tool:`` row)
     - Open, ``scan_out is 1218`` at 10242.55 ns (``tool:`` row)
   * - mutants
     - 100% all, 85% control
     - 100% all (30 of 30), 95% control (19 of 20)
   * - coverage
     - 99.8% lines, 98.9% branches
     - 99.8% lines, 99.1% branches
   * - power
     - 88.3 mW
     - 88.7 mW
   * - Passed
     - 25
     - 26

Report lines of the classes closed:

::

  slack output_hold/shift/SS pass 0.36044 ns (at least 0), u_regs.ack_q$_DFFE_PP_/QN to reg_ack
  slack output_setup/shift/SS pass 0.017463 ns (at least 0), u_filter.out_word[23]$_DFFE_PP_/QN to rpt_data[23]
  clocks port_skew/shift/SS/clk_g3 pass 0.043793 ns (at most 0.25), u_filter.not_empty$_DFF_P_/CLK at 1.928, mean 1.972
  clocks port_skew/func/SS/clk pass 0.044346 ns (at most 0.04444), u_estimate.u_word_gate.u_latch/CLK at 0.4246, mean 0.3803
  ir drop/VSS pass 2.0802 % (at most 2.4), 13.1 mV at ram_clock5220 (110.376, 123.66)

Worst paths
~~~~~~~~~~~

The worst setup path of each mode at SS and the worst hold path at FF, from
S7's reports (``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``), with the
stages that take most of the time:

* Setup, func and capture, SS: ``est_valid`` to the estimate word gate's latch,
  0 ps. The latch is transparent and lends 170 ps, and the path that follows
  it, from the latch to its AND gate, has 65 ps. The launch clock passes the
  G2 tree (``clkbuf_2_2__f__07040_`` 100 ps, ``clkbuf_3_4__f__07040_`` 80 ps)
  and the early input registers' buffer ``input_clock5212`` (28 ps).
* Setup, shift, SS: ``u_filter.out_word[23]`` to ``rpt_data[23]``, 17.5 ps.
  G3 launches on the falling edge, 2.5 ns into the cycle, through its delay
  line (19 cells of 88 to 101 ps each), and the output is timed 0.1 ns before
  the next edge at the pin.
* Hold, func and capture, FF: ``reg_wdata[15]`` to
  ``u_regs.port_wdata[15]``, 11.5 ps, on the ``reg_clk`` tree
  (``clkbuf_1_0_0_reg_clk`` 32 ps, ``clkbuf_leaf_10_reg_clk`` 29 ps).
* Hold, shift, FF: ``u_filter.x[41]`` to the scan input of ``u_filter.x[35]``
  in G3, 9.3 ps. Both clocks pass the G3 delay line (43 to 48 ps a cell).

Margins that are small
~~~~~~~~~~~~~~~~~~~~~~

* Port skew in func passes by 0.1 ps. The late register is the estimate word
  gate's latch, which the tree stage buffered as an early input register
  (30 ps before the mean at the tree) and which ended 44.3 ps after the mean
  once routed.
* The stagger spacing from G2 to G3 at FF is 601.6 ps against 600, after the
  stagger's own nets were kept out of the tree (548 ps before).
* VDD drop is 2.34% against 2.4%, at the RAM clock buffers in the middle
  channel at the north edge, between the VDD pads at x = 67.6 and 167.6 um.
* Output setup in shift passes by 17.5 ps at SS.

The gate simulation row
~~~~~~~~~~~~~~~~~~~~~~~

The command's gate simulation of the shift power run on the routed netlist
fails as it did in S4 to S6, at the first clk edge after ``test_mode`` falls
with the clocks stopped (``scan_out is 1218`` at 10242.55 ns, seeds 1 to 3 and
all ones). The other 23 runs pass, and the same run on the same netlist passes
in the four-state simulator (``make check-shift-final``, part of
``make signoff``). We repeated the probe on R10, in a copy of the command's
own simulation of the release build with a few display lines added to the
bench:

::

  PROBE2 10235.50 ns test_mode=1 n_so16=1 gate0=0 gate3=1 scan_out=1218
  PROBE2 10236.00 ns test_mode=0 n_so16=0 gate0=0 gate3=0 scan_out=1218
  PROBE2 10242.50 ns test_mode=0 n_so16=0 gate0=0 gate3=0 scan_out=1218
  ERROR 10242.55 ns: scan_out is 1218 in functional mode
  PROBE2 10243.00 ns test_mode=0 n_so16=0 gate0=0 gate3=0 scan_out=0000

``n_so16`` is the net from ``test_mode`` into the 16 output AND gates, and
``gate3`` the AND output of ``scan_out[3]``, a bit that is set in 0x1218. From
10236.0 ns the gates' inputs and outputs are 0 while the port keeps the
chain tails' values until the next clk edge. The row stays, with
``make check-shift-final`` standing in.

Shift workload
--------------

``-D power=shift --only power,ir`` on R10, after S7:

::

  PASS  power        4 of 4 items passed, 918 s
  ir drop/VDD pass 0.42302 % (at most 2.4), 2.67 mV at input4777 (124.821, 154.17)
  ir drop/VSS pass 0.37333 % (at most 2.4), 2.35 mV at ram_clock5220 (110.376, 123.66)

The power is 21.0 mW (20.7 mW on R8). Both IR figures, functional and shift,
come from the same database. The maps are ``ir_VDD_func.png``,
``ir_VSS_func.png``, ``ir_VDD_shift.png`` and ``ir_VSS_shift.png``.

Release bars
------------

``signoff run --release --out build/signoff/release-1.0`` on the same build
(``release-1.0.rst``) ended ``SIGNOFF FAIL``: 27 passed and gatesim failed on
its ``tool:`` row, which the release bars do not allow to stand open. Its
record check matched all 19 figures that S7 recorded.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - S6 on R8
     - S7 on R10
   * - Verdict
     - OPEN: gatesim, slack, clocks
     - OPEN: gatesim
   * - Die
     - 234.14 x 168.48 um (1.390:1), 39,449 um2
     - 235.116 x 167.94 um (1.4:1), 39,485 um2
   * - Totals latency with reports held
     - 255 (``make check-snap-held`` fails)
     - 10 (passes; the backpressure run checks it)
   * - Worst hold in shift
     - -1.272 ns at SS (report outputs against the mean arrival)
     - 9.3 ps at FF
   * - Port skew in shift
     - 0.837 ns at SS against 0.25
     - 43.8 ps at SS against 0.25
   * - IR, full rate
     - VDD 2.24%, VSS 2.29%
     - VDD 2.34%, VSS 2.08%
   * - IR, shift
     - VDD 0.43%, VSS 0.46%
     - VDD 0.42%, VSS 0.37%
   * - Hold buffers
     - 3.58%
     - 3.96%
   * - Stagger, closest gap
     - 645.4 ps SS, 641.6 ps FF
     - 646.3 ps SS, 601.6 ps FF

Mutants
-------

S7 drew 30 mutants of all kinds and 20 control mutants. All 30 were caught
(4 more proved equivalent) and 19 of the 20 control mutants. Of the three
survivors listed after S6, the combiner's ``closeall_pending`` mutant is now
caught by the backpressure run, whose added phase fills the report queue so
that a close of all occasions waits for the filter and the next symbol start
must wait too. The ``CORE_EXEC`` read mutant was not drawn this time. One
survives:

* ``rtl/cli_ingest.sv:231``, ``enabled`` stuck at 1 in the stop condition:
  when ``CTRL.ENABLE`` falls during a symbol's preparation, the mask fetches
  already issued run on instead of being cancelled. The next preparation
  fetches every word again into the same buffer, so masks, sums, ports and
  registers are the same. The only difference is up to 12 more mask RAM
  reads, which can delay a ``MASK_COMMIT`` to the idle page by as many
  cycles, a delay that the interface allows. No specified behaviour tells it
  apart.

Still failing or unchecked: the gate simulation row (``tool:``), and the small
margins listed above.
