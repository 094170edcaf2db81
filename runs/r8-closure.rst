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
