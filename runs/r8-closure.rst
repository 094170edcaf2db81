Closure of gorzowa_cli_r8
=========================

S10 on D1 left two design misses: the VDD drop at the top of the middle RAM
channel (2.58% against 2.4%) and the port skew of the est input registers
(54.3 ps against 44.4 ps). D2 was a trial build for the grid, D3 the layout
with both fixes, and S11 its whole sign-off.

Grid
----

The VDD peak of D1 sat in the top row of the middle channel, under the VSS pad
of row 3, and the VSS peak in the top row of the east channel under a VDD pad.
The cells there draw 0.14 mW, and the drop rose by 0.6 points in the top
5 um alone, so the cause was the path to the far net and not local current.
With M6 straps every 5.4 um and M8 over every second one of each net, the last
VDD M8 strap lay 6.5 um and the last VSS strap 11.5 um below the top row, and
M8 crossed the core only every 10.8 um a net.

D2 and D3 set the M5 and M6 strap pitch to 3.6 um (``M5_STRAP_PITCH``,
``M6_STRAP_PITCH`` in ``r8/config.mk``). M8 of each net now crosses the core
every 7.2 um, 24 straps of VDD and 25 of VSS against 16 each, the last ones
2.5 um (VSS) and 6.5 um (VDD) from the top row, and the stacks rise from 3,200
to 4,800 and 5,000 a rail::

  VDD: 4800 stacks of 4704 planned on 24 M8 straps, 5.7 uA per V6 cut at 110 mA
  VSS: 5000 stacks of 4900 planned on 25 M8 straps, 5.5 uA per V6 cut at 110 mA

.. list-table::
   :header-rows: 1

   * - Grid
     - Probe at placement, 93.4 mW
     - Sign-off IR, full rate
   * - Straps every 5.4 um (D1)
     - VDD 1.73%, VSS 1.68%
     - VDD 2.58%, VSS 2.23% (S10)
   * - Straps every 3.6 um (D2)
     - VDD 1.01%, VSS 1.09%
     - VDD 1.42%, VSS 1.45% (``--only power,ir`` on D2)

The probe (``make VARIANT=r8 probe``, cells scaled to the sign-off power)
reads lower than sign-off and puts its worst points elsewhere, since it gives
every cell the same activity, but it ranks the two grids as sign-off does.
Placement, the tree and routing of D2 were as clean as D1's: no overflow, no
router violation, setup at global route -65.7 ps in func at SS.

Port skew
---------

Every late port register of S10 is an input register of the est port,
``u_estimate.word_data`` and ``word_prb``, clocked by copies of the word
gate (``clone_*_u_estimate_u_word_gate_u_and``), which hang one buffer below
the G2 tree's deepest leaves. The tree stage judges skew with placement
estimates, in which these registers lay within 25 ps of the mean, so the fix
went into the post-route ECO stage, which reads the routed extraction. Where
``LATE_PORT_PS`` is above 0, a buffer or clock gate that clocks a port
register more than that after the port registers' mean at SS in func takes its
clock from one buffer higher up, and its nets are routed again with the
repair's. On D3::

  late port registers: mean 437.6 ps at SS, 74 later than 30 ps after it, 6 drivers moved up

A first version read the arrivals with the shift mode loaded, where the group
clocks reach the same pins up to 4 ns later. It took a mean of 3,250 ps and
moved ten G3 buffers of the report outputs instead (trial D2). The arrivals
are now read with only func and capture loaded.

Sign-off S11 on D3
------------------

``signoff run signoff/gorzowa_cli_r8.toml`` on D3 (in the working build)
passed every check but gatesim, whose row is the same ``tool:`` fault as on
gorzowa_cli, and the record, and it showed the pending rows of S10 for drop,
the drop goal and port skew to be out of date::

  FAIL  ir           2 of 3 items passed, 1697 s
        fail pending/drop/VDD: nothing fails under the pending row gorzowa_cli_r8:ir:drop/VDD: remove the row
  FAIL  clocks       33 of 34 items passed, 2905 s
        fail pending/port_skew/*: nothing fails under the pending row gorzowa_cli_r8:clocks:port_skew/*: remove the row

Its figures: 93.79 mW, VDD 1.42% and VSS 1.45%, port skew 23.9 ps in func at SS (30.8 ps at FF), setup
slack 0 (a latch's borrowed time), hold 8.6 ps in shift at FF. The three rows
were taken out.

The own checks on D3 then found one clock net without parasitics: the late
port step had moved all six word gate copies off ``clkbuf_leaf_37__11593_``,
whose output was left driving nothing, unrouted and without parasitics, and
the routed stagger check refuses a clock net without them::

  no parasitics on clock net clknet_leaf_37__11593_
  Error: check_stagger.tcl, 189 1 clock nets of the stagger and the group trees lack parasitics

The ECO stage now removes such a buffer with its net. D4 is D3 with that
change, built from a clean checkout (``/var/cache``, empty ``build/``) of
commit 910af0f, whose flow code is that of the final commit::

  late port registers: mean 437.6 ps at SS, 74 later than 30 ps after it, 6 drivers moved up
  late port registers: clkbuf_leaf_37__11593_ has no load left and is removed
  drc: 0 violations after the ECO route
  hold buffers: 8246 cells, 671.5 um2, 4.45% of 15093.5 um2 of standard cells

Own checks on D4
----------------

``make r8-checks`` in the same checkout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Floorplan, chains and groups, routed layout with the M7 reservation
     - pass; 16 chains of 1,305 to 1,314 flops, groups G0 26.2%, G1 24.0%,
       G2 24.2%, G3 25.1%
   * - Stagger at SS and FF
     - pass, closest 670.8 ps at SS (G3 to the next G0) and 644.9 ps at FF
       (G2 to G3); the bad case fails at 374.0 ps
   * - SLVT share
     - 14.07%
   * - Scan shift through every chain (FF, ``reg_clk`` 1 ns late and early,
       SS), and the bypassed lockup
     - pass, 42,007 bits; the bad case fails
   * - Four-state reset, BIST on the netlist
     - pass
   * - Shift run of the bench from X
     - fails (listed miss, as on D1)
   * - The same run from a random start, and its bad case
     - pass; the bad case fails
   * - Eight distinct resources in one symbol, and its bad cases
     - pass; both bad cases fail
   * - Equivalence of the synthesized, stitched and routed netlists
     - EQUIVALENT, all three

Sign-off S12 on D4
------------------

In the same checkout, at commit 5a022bf (which changes only
``signoff/pending`` from 910af0f), ``signoff run signoff/gorzowa_cli_r8.toml
--record`` took 45 minutes and ended::

  PASS  ir           2 of 2 items passed, 1662 s
  PASS  clocks       33 of 33 items passed, 2696 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... cell_area_um2=15094 wire_length_um=7.3635e+05 power_mw=93.787 period_ns=0.8888 setup_slack_ns=0 hold_slack_ns=0.008592 ...
  SIGNOFF OPEN gorzowa_cli_r8 (not signed off): 26 passed; open: gatesim; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable there, because that checkout has no locked
files beside it; ``signoff run --only lock`` passes for all three
configurations in the project's checkout. Its figures are in
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - D1 (S10)
     - D4 (S12)
   * - Static drop at full rate, VDD and VSS
     - 2.58%, 2.23%
     - 1.42%, 1.45%
   * - Worst node, VDD
     - top of the middle channel, 134.5 um
     - the same place, 133.8 um
   * - Port skew, func at SS (FF)
     - 54.3 ps (43.6 ps)
     - 23.9 ps (29.9 ps)
   * - Power at SS, full rate
     - 93.39 mW
     - 93.79 mW
   * - Hold slack, worst
     - 10.0 ps
     - 8.6 ps (shift at FF)
   * - Placed cells
     - 95,908
     - 96,246
   * - Verdict
     - FAIL, 24 passed
     - OPEN, 26 passed, gatesim's ``tool:`` row

The stacks carry 149.7 mA on VDD and 150.5 mA on VSS, the worst one 0.329 and
0.339 mA (S12's current reports, as S11's).

The shift variant (``-D power=shift --only power,ir``, its own folder) gave
25.88 mW, VDD 0.26% and VSS 0.30%, both passing. ``make ir-maps`` drew
``runs/ir_r8_VDD_func.png``, ``ir_r8_VSS_func.png``, ``ir_r8_VDD_shift.png``
and ``ir_r8_VSS_shift.png`` from these two runs, and ``make VARIANT=r8
views`` wrote the derivative's views from D4 (``doc/integration.rst``).

Not checked: the shift power window opens 1,000 cycles into shift, before
the longest chain of 1,314 flops is full, so the shift figure leaves out
about 310 cycles of full chains; the four-state shift run from X fails for the
same reason and stays listed.

gorzowa_cli in the same checkout
--------------------------------

The same clean checkout rebuilt R10 and E2 with the final flow code (910af0f)
and their DEF, netlist and parasitics equal release 1.1's byte for byte. The
released block's own checks (``OWN_CHECKS`` and ``eco-checks``) passed on
them, and ``signoff run signoff/gorzowa_cli_eco.toml`` (S13, at 5a022bf)
ended::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 28 passed; open: gatesim; not applicable: lock, antenna, rebuilt, levels, faults

so the released block's sign-off stands, with its figures within the recorded
ones of S9. ``make views`` for gorzowa_cli and the release bars
(``--release``) of either design were not run in this checkout.
