Release 2.1
===========

Release 2.1 is commit 2f52df2 on main. It hands off the layouts of release
2.0, E2 for gorzowa_cli and D4 for gorzowa_cli_r8, with corrected power
figures, the derivative's shift power taken once its chains are full, further
DRC coverage and a manifest of the views. Both designs were built from a
clean checkout with an empty ``build/`` on this machine:

::

  git clone <main> && git checkout 2f52df2
  make final eco-final THREADS=8 ROUTE_THREADS=8     # side by side with
  make r8-final THREADS=8 ROUTE_THREADS=8
  make signoff SIGNOFF_RUN_FLAGS=--record THREADS=8 ROUTE_THREADS=8
  make views THREADS=8 ROUTE_THREADS=8
  make signoff-r8 SIGNOFF_RUN_FLAGS=--record THREADS=8 ROUTE_THREADS=8
  make VARIANT=r8 views THREADS=8 ROUTE_THREADS=8
  make release-manifest THREADS=8 ROUTE_THREADS=8
  make check-manifest check-manifest-bad THREADS=8 ROUTE_THREADS=8
  make VARIANT=r8 check-manifest check-manifest-bad THREADS=8 ROUTE_THREADS=8
  make power-breakdown E2_RUN=S16 D4_RUN=S17

The two flows ran side by side from synthesis to the GDS and pictures, both
done within 1,418 s, beside other runs on the same machine. ``make signoff``
then ran the own checks of R10 and E2, the whole sign-off run S16 on E2 with
``--record``, the shift workload's power and IR, the IR maps and the shift
window check, to exit 0 in 3,143 s. ``make signoff-r8`` ran the
derivative's own checks, the whole sign-off run S17 on D4 with ``--record``,
the new shift variant, the IR maps and the shift window check in 4,780 s. It
ended with exit 2. Its own checks failed in two places: the listed miss (the
bench's shift run from X on D4's netlist), and the bad case of the DRC window
map, whose window at column 24 lies outside gorzowa_cli's grid but inside the
derivative's 26 x 19, so the map was drawn and the bad case failed to fail.
Commit 3fe5bf9 moves that window to column 26, outside both grids. Both bad
cases were then run again in the same checkout and each refused the input:

::

  drc window map: tests/cases/drc_windows_outside.csv line 5: window (26, 16) lies outside the 26 x 19 grid

The manifest was written and both designs' views compared with it (``make
check-manifest``, pass), and the bad case of each failed as it should. ``make
power-breakdown`` wrote ``power_*.csv`` (``power-breakdown.rst``).

Rebuilt layouts
---------------

R10, E2 and D4 came out of the release build with the same final DEF,
netlist and parasitics as a build of 5e027be made earlier in the same
session, file for file. Against release 2.0 the evidence is indirect, since
no digest was kept then: the layout pictures ``eco.png`` and ``r8.png``, the
IR maps of E2 and of D4 at full rate and ``signoff.csv`` came out of this
build unchanged, so S16 and S17 recorded the figures that S14 and S15 had.
``manifest-2.1.csv`` now holds the SHA-256 of each handed-off view:

.. list-table::
   :header-rows: 1

   * - Design
     - View
     - Bytes
     - SHA-256
   * - gorzowa_cli
     - def
     - 122,953,217
     - ``04a8d020040e0c92c0db6b4980d73286b5af823f7aff4829e66a9638a6e341ba``
   * - gorzowa_cli
     - netlist
     - 12,416,119
     - ``3c4731f254b30518656d03dd8f0502904d68cdd82efdcb5b31eee071f737f984``
   * - gorzowa_cli
     - spef
     - 79,374,671
     - ``bc34dee981648c4b8eccb649befc6f68767ab3f043be49a918eeb0a3e9205450``
   * - gorzowa_cli
     - gds
     - 127,639,894
     - ``e49f7976e1e55f6bc13e12545ecb1d6f922713bffbaf7ec81987004448b300de``
   * - gorzowa_cli
     - lef
     - 2,338,872
     - ``c84ece958d128976221b282b6d260f4948e2571ae3132097b683166d8284767a``
   * - gorzowa_cli
     - liberty_ss
     - 1,424,755
     - ``94f74439f21c864bd1a5612d82d751939b2f2e8e61823afa9a2c3a21d06f49b8``
   * - gorzowa_cli
     - liberty_ff
     - 1,417,747
     - ``2d87f6443f1f27fd63427458d76c569de20d32e5ebf359d99b898f06a24eb4bc``
   * - gorzowa_cli
     - chains
     - 845,483
     - ``dd89d8882130a352e2030388da6e3a6e5ddb1aa55c4373967e9305dd4fa79126``
   * - gorzowa_cli
     - sdc_func
     - 4,880
     - ``9e1a772c1168ef8d111bbaaf4949749a5b7bd9f4b164edde6dc4d8c9ad85c8cf``
   * - gorzowa_cli
     - sdc_shift
     - 5,481
     - ``00ee288fc839c486cda5c6cc89bf0705ced945224dee50880d3d9fe6ccb96264``
   * - gorzowa_cli
     - sdc_capture
     - 5,044
     - ``b96bb6a911d6536cac81e52ef248c3a8fd93d64bed9d3448c34646112a8745b2``
   * - gorzowa_cli_r8
     - def
     - 169,143,668
     - ``85424020d718d95a1f8ed65ba9f9d84fdb77bccf2fef55ae33e77658b8157493``
   * - gorzowa_cli_r8
     - netlist
     - 17,213,877
     - ``cb38eb8f7172b0a7e1b359f417b869d41dce0a8f0ef5eaf18bf15e1598b0682a``
   * - gorzowa_cli_r8
     - spef
     - 119,861,024
     - ``ea7202f98e2d91efe062cbb625910ff72d5aa71c4576a9c34561df724ad4928b``
   * - gorzowa_cli_r8
     - gds
     - 177,378,616
     - ``4dcca30eb2be7fba0d943117ed686af52664d4e151921d0bf94bff5ef1695420``
   * - gorzowa_cli_r8
     - lef
     - 3,243,170
     - ``164f2e76fd6db1f2f95258d2296e445921612bff517e0ca30bb212cf45d84853``
   * - gorzowa_cli_r8
     - liberty_ss
     - 1,406,277
     - ``12c5c4d6efd4b7a127847d69c8f338b0186f6d54f9a686a67df6ad95d2409bf8``
   * - gorzowa_cli_r8
     - liberty_ff
     - 1,412,614
     - ``9ce720d107e52be78baa06b2f994b9b84d4e93da25cdd77f0e6cdf7f9c72debe``
   * - gorzowa_cli_r8
     - chains
     - 1,214,828
     - ``c02c613909ea6c741d7e19cc530889a8a4d03e875cda087c0cca3a47bc43503a``
   * - gorzowa_cli_r8
     - sdc_func
     - 4,880
     - ``9e1a772c1168ef8d111bbaaf4949749a5b7bd9f4b164edde6dc4d8c9ad85c8cf``
   * - gorzowa_cli_r8
     - sdc_shift
     - 5,481
     - ``00ee288fc839c486cda5c6cc89bf0705ced945224dee50880d3d9fe6ccb96264``
   * - gorzowa_cli_r8
     - sdc_capture
     - 5,044
     - ``b96bb6a911d6536cac81e52ef248c3a8fd93d64bed9d3448c34646112a8745b2``

The GDS digests are taken with the dates of the library and of every
structure set to zero (``scripts/view_manifest.py``), since the stream holds
the date at which it was written. Every other file is hashed as written.
``make check-manifest`` compares a build's views with this file, and its bad
case, with one GDS digest changed, fails.

Verdicts
--------

S16, gorzowa_cli on E2, took about 1,994 s:

::

  SIGNOFF OPEN gorzowa_cli_eco (not signed off): 27 passed; open: gatesim; not
  applicable: lock, antenna, rebuilt, levels, faults, record

S17, gorzowa_cli_r8 on D4, took about 3,111 s:

::

  SIGNOFF OPEN gorzowa_cli_r8 (not signed off): 26 passed; open: gatesim; not
  applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every item of both runs reads as in S14 and S15. The gate simulation was
tried again in both and failed as before on its ``tool:`` row: ``scan_out is
1218 in functional mode`` on E2 and ``dabd`` on D4, at 10242.55 ns, from
all four starts.

Which runs were repeated
------------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Release 2.1
   * - Whole sign-off of E2 and its shift variant
     - Repeated as S16, same figures as S14
   * - Whole sign-off of D4
     - Repeated as S17, same figures as S15
   * - Shift variant of D4
     - New window from cycle 1,400 (``power_shift_r8.toml``), replaces S15's
   * - Release bars of D4
     - Not run again; release 2.0's run stands (SIGNOFF FAIL on the
       ``tool:`` row, record 19 of 19)
   * - Release bars of E2
     - Not run again; release 1.1's run stands
   * - ``make signoff-1.0`` (R10 alone)
     - Not run; S7 stands, R10 rebuilt with the same DEF
   * - DRC with further seeds
     - Seeds 9 to 26 on E2 and 5 to 19 on D4, run on the earlier build of the
       same session, whose E2 and D4 DEF and GDS have the manifest's digests:
       303 of 408 and 347 of 494 windows checked in all, no violation
       (``drc-coverage.rst``)

Shift power of the derivative
-----------------------------

The derivative's shift workload now runs 2,400 shift cycles and counts power
from cycle 1,400 to the end:

::

  shift window: shift from 228 ns at 5 ns, longest chain 1314 flops full at 6798 ns, power counted from 7228 to 12228 ns (cycles 1400 to 2400 of 2400)
  shift window: 1000 full-chain cycles, pass

.. list-table::
   :header-rows: 1

   * - Run
     - Window
     - Power
     - Drop VDD, VSS
   * - S12, S15 shift variant (earlier window)
     - cycles 1,000 to 2,000, opening 314 cycles before the chains are full
     - 25.88 mW
     - 0.26%, 0.30%
   * - S17 shift variant
     - cycles 1,400 to 2,400, chains full at cycle 1,314
     - 25.70 mW
     - 0.26%, 0.29%

The maps ``ir_r8_VDD_shift.png`` and ``ir_r8_VSS_shift.png`` are redrawn from
S17's variant.

Views
-----

``make views`` wrote E2's views in 34 s and ``make VARIANT=r8 views``
D4's in 44 s, each Liberty corner in a session of its own.

CI
--

A clean clone of 2f52df2 ran ``.ci/run`` under ``env -i`` with only ``PATH``,
``PYTHON_EXE`` and an empty ``HOME`` to exit 0 in 720 s, beside the release
build.

Not run
-------

* The lock check is not applicable in the clean checkout, which has no locked
  copy beside it. ``signoff run --only lock`` passed in the working checkout
  for gorzowa_cli, gorzowa_cli_eco and gorzowa_cli_r8, and ``signoff lock``
  passed.
* The release bars of either design, and ``make signoff-1.0``, as above.
* DRC seeds were stopped by the session's time, not by four runs in a row
  without a new window, and 105 windows of E2 and 147 of D4 were never
  checked by the deck.
* CI ran on 2f52df2. The commits after it change the bad case of the DRC
  window map (3fe5bf9), the printout of the power breakdown (a37da1d),
  documents and records.
