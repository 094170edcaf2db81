Gorzowa-CLI interface specification
===================================

Gorzowa-CLI measures cross-link interference (CLI-RSSI) on one 100 MHz TDD
carrier at 30 kHz subcarrier spacing (273 PRBs, 3,276 tones) with four receive
antennas. It takes one frequency-domain tone per core cycle from the FFT,
removes the serving cell's two-port CSI-RS, accumulates total and residual
energy per resource and antenna over the configured PRBs, weights each FFT
window by its overlap with the aggressor's uplink symbol, and reports a
filtered figure per resource and antenna as 64-bit words.

This document is the reference for the testbench and the reference model.
Every rule that verification needs is stated once, here. All numbers are
exact unless marked otherwise.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Description
   * - ``clk``
     - in
     - Core clock, 1.125 GHz (888.8 ps). All ports except the register port
       are synchronous to its rising edge.
   * - ``reg_clk``
     - in
     - Register port clock, 250 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low, asserted asynchronously, released
       synchronously inside the block (two ``clk`` edges).
   * - ``reg_rst_n``
     - in
     - Register port reset, active low, asserted asynchronously, released
       synchronously inside the block (two ``reg_clk`` edges).

Each reset acts on its own domain only.

* ``rst_n`` low clears every core register: configuration, schedule table,
  estimate page state, filter valid bits, status, counters, and the engine.
  The mask RAM keeps its words, and the engine goes on using them. The
  estimate pages and the filter state are kept but are no longer valid (see
  the estimate and filter sections). From the instant ``rst_n`` falls,
  ``tone_tready``, ``est_ready`` and ``rpt_valid`` are low, and stay low
  until the core leaves reset. Reports not yet taken are lost.
* ``reg_rst_n`` low clears only the register port's own state. ``reg_ack``
  is low from the instant ``reg_rst_n`` falls. The engine keeps running with
  its configuration, and the core finishes an access that it had started,
  without acknowledging it. An access that the port hands to the core at the
  edge where ``reg_rst_n`` arrives is carried out whole or not at all.
* While the core is in reset, as seen from ``reg_clk`` (from the second or
  third ``reg_clk`` edge after ``rst_n`` falls to the fourth after it
  rises), a request is answered at the first ``reg_clk`` edge that samples
  it, with ``reg_err`` = 1 and ``reg_rdata`` = 0, and has no effect.
* An access that the core has not finished when its reset begins, or that
  the port hands to the core in the edges before it sees the reset, is
  answered the same way and has no effect, however short the reset. An
  access that the core finished by the edge at which its reset arrives is
  answered normally, with its data.

Tone input (AXI4-Stream slave)
------------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``tone_tvalid``
     - in
     - 1
     - Tone valid
   * - ``tone_tready``
     - out
     - 1
     - Tone ready
   * - ``tone_tdata``
     - in
     - 128
     - Antenna a in bits [32a+31:32a]: I in [32a+15:32a], Q in
       [32a+31:32a+16], both two's complement
   * - ``tone_tuser``
     - in
     - 24
     - Tone index 0 to 3275 in [11:0], symbol 0 to 13 in [15:12], slot 0 to
       19 in [20:16], [23:21] zero
   * - ``tone_tlast``
     - in
     - 1
     - Last tone of a symbol (tone 3275)

A tone is accepted on a rising edge of ``clk`` with ``tone_tvalid`` and
``tone_tready`` both high. The source follows AXI4-Stream rules: once
``tone_tvalid`` is high, data and ``tone_tuser`` are held until accepted.

Legal stream
~~~~~~~~~~~~

A legal symbol is tones 0 to 3275 in ascending order, with ``tone_tlast`` on
tone 3275 only. The symbol and slot fields are taken from tone 0. PRB p holds
tones 12p to 12p+11. Symbols follow each other in any order, but the
measurement schedule expects the successor of the previous symbol: symbol
s+1 of the same slot, or symbol 0 of slot (n+1) mod 20 after symbol 13.

Flow control
~~~~~~~~~~~~

* From the acceptance of tone 0 until the acceptance of tone 3275 (or until
  the symbol is discarded), ``tone_tready`` is high in every cycle.
* Before tone 0 of a symbol, ``tone_tready`` is low while no tone is
  offered, except in the cycle after an offending tone, and while the
  engine prepares the symbol. Preparation begins when
  tone 0 is offered, or after the previous symbol's last tone if tone 0 is
  offered earlier. From that point tone 0 waits 5 cycles for
  ``tone_tready``. An estimate page completed during the preparation moves
  the end of the wait to 4 cycles after the acceptance of its ``est_last``
  word, so that the symbol takes the newest page. At most two pages can
  complete during one preparation (both are free only until a page has been
  taken into use after reset or BIST), so the wait is 13 cycles at most.
* ``tone_tready`` is also low while ``CTRL.ENABLE`` is 0, while memory BIST
  runs and while the core is in reset.
* The engine never drops a tone of a legal stream that it has accepted.
* ``CTRL.ENABLE`` is sampled before each tone 0: clearing it lets a symbol
  in progress finish, and setting it during BIST has effect only after BIST
  ends.
* Preparation also waits until the combiner has taken the previous symbol's
  window. The combiner takes a window once it has finished the window before
  it and closed the occasions that the previous symbol's start closed (see
  `Filter and reports`_ for its pace). This wait happens when ``rpt_ready``
  has been held low, and also with ``rpt_ready`` high when the previous
  symbol was discarded sooner than the combiner finished the window before
  it. The table gives the wait of a legal tone 0 offered two cycles after an
  offending tone 0 that carries ``tone_tlast``, with ``rpt_ready`` high and
  every set enabled in the legal window before it.

.. list-table:: Wait of tone 0 after a discarded symbol, four sets
   :header-rows: 1

   * - Legal window before the discarded symbol
     - Wait (cycles)
   * - Every set has LAST, resources' filter state valid
     - 863
   * - Every set has LAST, resources' filter state invalid
     - 647
   * - No set has LAST
     - 143

Stream errors
~~~~~~~~~~~~~

A symbol is discarded when, from its tone 0 on, the engine sees any of:

* a tone whose index is not the expected one (a gap, a repeat or an
  out-of-order index),
* ``tone_tlast`` on a tone other than 3275 (early), tone 0 included,
* tone 3275 without ``tone_tlast`` (missing),
* a tone index above 3275, a symbol above 13 or a slot above 19 on tone 0.

A discarded symbol increments ``STREAM_ERRORS`` (once per symbol) and sets
``STATUS.STREAM_ERR``. Its energies contribute nothing, and its window is
marked discarded for the schedule. The offending tone is accepted and
dropped, a tone 0 included, and so is the tone accepted in the cycle after
it, because the check of a tone ends one cycle after its acceptance. That
second tone is dropped without a check and never counted, even a tone 0
whose symbol or slot field is out of range.
Outside a symbol (after a discard, or when the first tone after enable is
not tone 0), tones with a non-zero index are accepted and dropped without
further counting until a tone 0 arrives, which starts the next symbol. A
symbol that follows a discard without a gap therefore loses its first tones
and is not measured (for a missing ``tone_tlast`` the next tone 0 is the
dropped one).

A tone 0 whose symbol or slot field is out of range is accepted, dropped
and counted once. It starts no window, takes no estimate page and leaves
``SNAP_INFO`` unchanged.

Estimate write port
-------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``est_valid``
     - in
     - 1
     - Estimate word valid
   * - ``est_ready``
     - out
     - 1
     - Estimate word ready
   * - ``est_data``
     - in
     - 192
     - One PRB: antenna a, port q in bits [48a+24q+23:48a+24q], I in the
       low 12 bits and Q in the high 12 bits, two's complement
   * - ``est_prb``
     - in
     - 9
     - PRB 0 to 272
   * - ``est_last``
     - in
     - 1
     - Last word of a page

A word is written on a rising edge of ``clk`` with ``est_valid`` and
``est_ready`` both high, into the PRB ``est_prb`` of the write page. PRBs
may come in any order. A word with ``est_prb`` above 272 is accepted and
dropped, and sets ``STATUS.EST_ERR``. The word that carries ``est_last``
completes the page, also when its ``est_prb`` is above 272, and the
completed page also takes the current value of ``EST_SHIFT``.

Pages
~~~~~

There are two pages. Each is free, complete (waiting) or in use.

* The write page is a free page; page 0 is chosen when both are free.
* ``est_ready`` is high when a free page exists and the core is enabled for
  writes (not in reset, no BIST). With one page in use and the other
  complete, or both complete, ``est_ready`` is low until the next symbol
  start frees a page. ``est_ready`` rises at most 2 cycles after the symbol
  start that frees a page, 6 cycles after the core leaves reset and 3 cycles
  after BIST ends.
* At each symbol start (acceptance of tone 0) the engine switches to the
  newest complete page, if any. The page it used before and any older
  complete page become free. A symbol uses one page for all its tones.
* Until a page has been taken into use after reset or BIST, the engine
  rebuilds with all estimates zero (the residual equals the tone).
* A page completed in the same cycle as a symbol start may or may not be
  taken by that symbol (the order is free). If not, the next symbol takes
  it.

Reports
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``rpt_valid``
     - out
     - 1
     - Report word valid
   * - ``rpt_ready``
     - in
     - 1
     - Report word ready
   * - ``rpt_data``
     - out
     - 64
     - Report word

A word is transferred on a rising edge of ``clk`` with both high. Once
``rpt_valid`` is high, the word is held until taken (except by core reset).
Each closed occasion gives eight words, in the order antenna 0 total,
antenna 0 residual, antenna 1 total, and so on to antenna 3 residual.
Occasions closed at the same window end are reported in ascending set order.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [63:58]
     - Resource 0 to 63
   * - [57:56]
     - Antenna
   * - [55]
     - Kind: 0 total energy, 1 residual energy
   * - [54]
     - Invalid: the occasion used a discarded or missing window
   * - [53:48]
     - Zero
   * - [47:0]
     - Filtered value, integer part (state >> 16)

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``reg_req``
     - in
     - 1
     - Request
   * - ``reg_we``
     - in
     - 1
     - Write (1) or read (0)
   * - ``reg_addr``
     - in
     - 12
     - Word address
   * - ``reg_wdata``
     - in
     - 32
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - Acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``reg_err``
     - out
     - 1
     - Error, valid while ``reg_ack`` is high

All are synchronous to ``reg_clk``. The port uses a four-phase handshake:
the host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata``
stable; the block raises ``reg_ack`` with ``reg_rdata`` and ``reg_err``; the
host lowers ``reg_req``; the block lowers ``reg_ack``. The host holds its
signals until it sees ``reg_ack``, and raises no new request until it has
seen ``reg_ack`` low. An access takes about 5 ``reg_clk`` and 6 ``clk``
cycles. A mask commit to a page that the symbol in progress reads waits until
that symbol ends (see `Mask RAM layout`_), however long the source takes to
deliver it (3,276 ``clk`` cycles at full rate), and the port serves no other
access meanwhile.

After either reset is released, a request is accepted only once the core
side is idle (it has finished or failed any access that was cut off by the
reset). A request raised in the first cycle after the release of
``reg_rst_n``, or once the release of ``rst_n`` has been seen, therefore
waits, and is then served normally.

An unmapped address gives ``reg_err`` = 1 and ``reg_rdata`` = 0, and a write
there has no effect. A write to a read-only register has no effect and no
error. Unused bits read as 0.

Register map
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x434C4931
   * - 0x001
     - ``CTRL``
     - RW
     - [0] ENABLE
   * - 0x002
     - ``STATUS``
     - RO, W1C
     - [0] STREAM_ERR, [1] EST_ERR, [2] BIST_REFUSED (sticky, write 1 to
       clear, and an event in the cycle of the clearing write sets the bit
       again); [8] BUSY, [9] COMMIT_WAIT (read-only)
   * - 0x003
     - ``STREAM_ERRORS``
     - RW
     - [15:0] discarded symbols, saturating; any write clears it (an
       error in the same cycle counts after the clear)
   * - 0x004
     - ``SCRAMBLING_ID``
     - RW
     - [9:0] n_ID of the serving CSI-RS
   * - 0x005
     - ``RS_K0``
     - RW
     - [3:0] first subcarrier of the CDM pair, 0 to 10 (values above 10
       are stored as 10)
   * - 0x006
     - ``RS_SYMBOLS``
     - RW
     - [13:0] symbols of the slot that carry the serving CSI-RS
   * - 0x007
     - ``EST_SHIFT``
     - RW
     - [2:0] left shift of the rebuilt RS, 0 to 4 (values above 4 are
       stored as 4)
   * - 0x008
     - ``FILTER_K``
     - RW
     - [3:0] IIR coefficient a = 2^-k
   * - 0x009
     - ``FILTER_CLEAR``
     - WO
     - Any write marks the filter state of all 64 resources invalid
   * - 0x00A to 0x00D
     - ``RECIP0`` to ``RECIP3``
     - RW
     - [16:0] reciprocal used to average an occasion, used as written
   * - 0x010
     - ``BIST_CTRL``
     - WO
     - [0] START
   * - 0x011
     - ``BIST_STATUS``
     - RO
     - [0] BUSY, [1] DONE, [2] PASS, [3] REFUSED (last start refused),
       [29:16] fail mask, one bit per macro
   * - 0x020 to 0x027
     - ``MASK_STAGE0`` to ``MASK_STAGE7``
     - RW
     - Staging word i holds bits [32i+31:32i] of a mask RAM word
   * - 0x028
     - ``MASK_COMMIT``
     - WO
     - [5:0] mask RAM address (page x 32 + word); writes the staging
       register to that word
   * - 0x030
     - ``SNAP_INFO``
     - RO
     - Last ended window: [4:0] slot, [11:8] symbol, [16] discarded,
       [31] valid (a window has ended since reset). A legal window is shown
       once its sums are final
   * - 0x031
     - ``SNAP_LATENCY``
     - RO
     - [7:0] cycles from the acceptance of the last tone to the cycle in
       which the sums of the last ended legal window were final (at most 12)
   * - 0x100 + 16w + j
     - ``SCHED[w][j]``
     - RW
     - Schedule entry of window (symbol) w, 0 to 13, and set j, 0 to
       N_ACC-1
   * - 0x200 + 16j + 2e + h
     - ``SNAP[j][e]``
     - RO
     - Energy e of set j in the last ended legal window, 44 bits: h = 0
       gives [31:0], h = 1 gives [43:32] in [11:0]. e = 4 x kind + antenna.
       0 before the first legal window. The halves are read separately, so
       a window that ends between the two reads gives halves of two windows

``STATUS.BUSY`` is 1 while a symbol is in progress, or the combiner, the
filter or the report queue holds work. Open occasions alone leave it at 0.
``STATUS.COMMIT_WAIT`` reads 0 in every read, because ``reg_ack`` of
``MASK_COMMIT`` follows the write and the port answers no other request
while a commit waits, not even after a ``reg_rst_n``. A read of a
write-only register returns 0 without error.

When configuration takes effect:

* ``RS_K0``, ``RS_SYMBOLS``, ``SCRAMBLING_ID`` and the schedule are sampled
  when the engine prepares a symbol, at most 11 cycles before its tone 0 is
  accepted, and ``EST_SHIFT`` when a page is completed. Preparation counts
  as part of the symbol for mask commits.
* ``FILTER_K`` and ``RECIP0`` to ``RECIP3`` are read when an occasion is
  filtered. Written while ``STATUS.BUSY`` is 1, they may apply to occasions
  already closed or not (the order is free).
* ``FILTER_CLEAR`` written while ``STATUS.BUSY`` is 1 may land before or
  after the filtering of occasions already closed (the order is free). The
  host writes it with ``STATUS.BUSY`` at 0 for a defined result.

Schedule entries
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - [0]
     - EN: set j measures in window w
   * - [1]
     - LAST: this window closes the set's occasion
   * - [7:2]
     - Resource 0 to 63
   * - [12:8]
     - Mask 0 to 23 within the page; 24 to 31 select no PRB
   * - [21:13]
     - Weight 0 to 256, in 1/256 (values above 256 are stored as 256)
   * - [23:22]
     - Reciprocal select (``RECIP0`` to ``RECIP3``), used on LAST

A write takes effect from the next symbol start. A symbol in progress uses
the entries it started with.

Mask RAM layout
~~~~~~~~~~~~~~~

The mask RAM has 64 words of 256 bits: page 0 in words 0 to 31, page 1 in
words 32 to 63. A page holds 24 masks, each a 273-bit PRB bitmap. With
P = floor(256 / N_ACC) PRBs per word and W = ceil(273 / P) words per group,
mask m lies in group g = m / N_ACC, column c = m mod N_ACC, and its bit for
PRB p is bit (p mod P) x N_ACC + c of word g x W + p / P of the page. At
N_ACC = 8 this is P = 32, W = 9 and three groups in words 0 to 26. Bits for
PRBs above 272 and unused words are ignored.

Slot n uses page n mod 2. An occasion keeps the page of the slot in which
its first window lay, so a resource that straddles a slot boundary reads
the outgoing page in its last window.

A symbol reads the page of every set with EN, masks 24 to 31 included. A
commit to a page is held while a symbol in progress reads that page, and is
written at the first free RAM cycle after that symbol ends. ``reg_ack``
follows the write. A commit to a page that no symbol in progress reads is
written within a few cycles. Writes to the staging registers never wait.
A symbol start never waits for a commit: a commit still waiting when the
next symbol that reads its page starts is written before that symbol's
first fetch or after that symbol ends (the order is free).

Measurement
-----------

Per-tone processing
~~~~~~~~~~~~~~~~~~~

For tone t of a legal symbol, let p = t / 12 and k = t mod 12. For each
antenna a:

1. Interpolation. For k < 6 the pair is (p-1, p), else (p, p+1). At the
   band edges (p = 0 with k < 6, p = 272 with k >= 6) both members are p.
   With W = [17, 20, 23, 25, 28, 31, 1, 4, 7, 9, 12, 15] and h_lo, h_hi the
   12-bit estimates of the pair, the estimate of port q and component
   (I or Q) is ``h = h_lo + (((h_hi - h_lo) * W[k]) >>> 5)``
   (arithmetic shift, rounding toward minus infinity).
2. Serving RS. The symbol carries RS when ``RS_SYMBOLS`` bit s is set. The
   RS tones of PRB p are k = k0 and k = k0 + 1 (k' = 0 and 1), with
   k0 = ``RS_K0``. On tone k' the combined estimate is
   ``g = h0 + h1`` for k' = 0 and ``g = h0 - h1`` for k' = 1 (per
   component, 13 bits). With Gold bits x = c(4p + 2k') and
   y = c(4p + 2k' + 1), and u = 1 - 2x, v = 1 - 2y, the rebuilt tone is
   ``rI = (gI*u - gQ*v) << EST_SHIFT`` and
   ``rQ = (gI*v + gQ*u) << EST_SHIFT``.
3. Residual. ``dI = I - rI`` and ``dQ = Q - rQ``, each saturated to
   [-65535, 65535].
4. Energies. Tone energy ``I*I + Q*Q``. Residual energy ``dI*dI + dQ*dQ``,
   on RS tones of RS symbols only.

The page's ``EST_SHIFT`` is the value captured when the page was completed.
With no page in use, all h are 0.

Gold sequence
~~~~~~~~~~~~~

c(n) is the Gold sequence of 3GPP TS 38.211, section 5.2.1, with
Nc = 1600, x1 initialised to 1 followed by 30 zeros and x2 to c_init. For
symbol l of slot n, c_init = (2^10 x (14n + l + 1) x (2 n_ID + 1) + n_ID)
mod 2^31, as in TS 38.211, section 7.4.1.5.2. PRB 0 is common resource
block 0, so the sequence index of RS tone k' of PRB p is m' = 2p + k', which
uses c(2m') and c(2m' + 1).

Accumulation
~~~~~~~~~~~~

For each window (symbol) the engine reads the schedule entries of its
symbol index. Set j with EN = 1 and mask m accumulates, for each antenna,
the tone energy of every tone of every PRB whose mask bit is set (total,
kind 0), and the residual energy of the RS tones of those PRBs (residual,
kind 1). The sums are 44 bits. They are final within 12 cycles of the
acceptance of a legal symbol's last tone, and the sets start again from zero
for the next symbol. Sets without EN sum nothing.

The window status (``SNAP_INFO``, ``SNAP_LATENCY`` and ``SNAP[j][e]``) shows
a legal window from the cycle its sums are final, whatever the combiner, the
filter or the report queue are doing, so ``SNAP_LATENCY`` is at most 12 in
every case. A discarded window is shown 3 cycles after the acceptance of
its offending tone, but never ahead of the legal window before it. The
combiner takes its own copy of the sums when it takes the window, which can
be much later while reports are held (see `Filter and reports`_).

Occasions and the combiner
~~~~~~~~~~~~~~~~~~~~~~~~~~

An occasion of a set begins with its first EN entry after the last close,
takes the entry's resource and the mask page of that window's slot, and
ends with an entry that has LAST. At the end of each window, for each set j
with EN:

* a legal window adds ``E[e] * weight`` to the set's partial sum e
  (56 bits, saturating), for all eight energies;
* a discarded window adds nothing and marks the occasion invalid;
* with LAST, the occasion closes and goes to the filter, and the set's
  partial sums and invalid mark are cleared.

The resource of an open occasion is the one of its first entry. When a
symbol starts that is not the successor of the previous symbol (legal or
discarded), every open occasion closes at once as invalid, in ascending set
order, before the new symbol's entries apply. The first symbol after reset
or BIST has no previous symbol and closes nothing. ``CTRL.ENABLE`` does not
change the previous symbol. Sets and windows are indexed by
the symbol field of tone 0. A discarded symbol whose tone 0 had an out of
range symbol or slot field is not a window at all, and the next symbol is
then compared with the last symbol that had legal fields.

Filter and reports
~~~~~~~~~~~~~~~~~~

For a closed occasion of resource r, with RECIP = the selected reciprocal,
k = ``FILTER_K``, and for each antenna and kind:

* valid occasion: ``M = min((partial * RECIP) >> 24, 2^48 - 1)``. If the
  resource's state is invalid, ``S = M << 16``; otherwise
  ``S = S + ((M << 16) - S) >>> k``, in signed arithmetic wide enough to
  hold the difference. The resource becomes valid. The report value is
  ``S >> 16``.
* invalid occasion: S is not changed, and the report carries Invalid = 1
  with the value ``S >> 16`` if the resource is valid, else 0.

S is 64 bits. The state of all resources is invalid after reset, BIST and
``FILTER_CLEAR``.

The engine has room for 16 report words beyond the one on the port. When
the queue is full the filter waits, then the combiner. The window status is
not held up by this (see Accumulation). The combiner holds one window and
the sums hold the next one, so while the combiner still holds the window
before the previous one, the next symbol start waits (``tone_tready`` low
before tone 0) until the combiner takes the previous window. Reports are
never lost or reordered, however long ``rpt_ready`` stays low.

With ``rpt_ready`` high, the combiner spends about 34 cycles on each set
with EN in a legal window (eight multiply-accumulates), and hands each
closed occasion to the filter once the filter has finished the one before.
The filter takes about 202 cycles for a valid occasion while the resource's
state is invalid, 274 while it is valid, and about 26 for an invalid
occasion. Eight occasions on resources with valid state take about 2,200
cycles.

Memory BIST
-----------

A write of ``BIST_CTRL.START`` = 1 starts March C- on all 14 macros:
up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0), with
all-zero and all-one words. It is refused, setting ``BIST_STATUS.REFUSED``
and ``STATUS.BIST_REFUSED``, unless ``CTRL.ENABLE`` = 0 and
``STATUS.BUSY`` = 0. While it runs, ``BIST_STATUS.BUSY`` = 1 and
``tone_tready`` and ``est_ready`` are low. A mask commit waits for it. A run
lasts exactly 2,564 ``clk`` cycles. At the end, DONE = 1, PASS = 1 when the
fail mask is zero. An accepted start clears DONE, PASS, REFUSED and the
mask. A refused start only sets REFUSED, and a start while BIST runs is
ignored. Afterwards the estimate pages are free, the filter state is
invalid, and the mask RAM contents are undefined. Open occasions keep their
partial sums and page, and the first symbol after BIST continues them.

.. list-table::
   :header-rows: 1

   * - Fail mask bit
     - Macro
   * - 0 to 11
     - Estimate RAM of page pg, bank b (0 even PRBs, 1 odd) and slice s:
       bit 6 pg + 3 b + s
   * - 12
     - Mask RAM
   * - 13
     - Filter state RAM

Test ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``test_mode``
     - in
     - 1
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable, 0 in functional operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs, low while ``test_mode`` is 0

``scan_en`` and ``test_mode`` change only while ``clk`` has been stopped low
for at least 5 ns. In functional operation both are 0.
