Scan chains stitched again in tree order
========================================

Darter-WQF has 28,219 scan flops in 16 chains of 1,763 and 1,764 flops.
Placement stitches them in strips before the clock tree exists, so that
neighbours on a chain often hang on different branches of the tree. In the
main run of commit ``4e6b249`` shift hold repair then found 9,596 failing
endpoints and added 9,617 of the 11,900 hold buffers, most of them on scan
links, and these buffers are legalized into the crowded slot-table band.

1. The stage
------------

``scan_restitch.tcl`` runs between the clock tree and shift hold repair and
writes ``4_1_stitch.odb``. It times shift at SS and FF in one session and
traces every chain from its ``scan_in`` port through the link buffers and
lockup latches of the placement stitch. Each flop is given its leaf driver,
and each driver its parent up to the clock port, with the early and late
clock arrival at both corners.

A link between two flops of one tree is taken to need a hold buffer when the
capture clock arrives later than the launch clock, net of the credit of
their common clock path, by more than an allowance. The allowance is the
median hold slack of the direct links under one leaf driver, measured on the
same database, less 7 ps (the 5 ps margin of repair and 2 ps more). A link
to another tree passes a lockup latch and a falling-edge launch gives half a
period, so neither needs a buffer. A buffer is weighed as 8 um of stitch
wire and a lockup latch as 30 um.

Each chain keeps its flops, so the lengths stay as they were. Falling-edge
flops stay at the head, and a synchronizer's second stage stays right
behind its first. The chain is improved from three starts: the placement
order, the flops gathered by leaf driver, and the flops gathered by the
driver one level above. Stretches of up to three units are moved within a
window of 40, and stretches within the window are reversed. The cheapest of
the three results is kept. The old link buffers and lockup latches are then
removed, the new links are made with a ``DLLx1`` lockup latch at every
change of tree, the tail is joined to its existing ``scan_out_gate_N``, and
the chain description is written again in the format of the placement
stitch.

2. Runs
-------

The runs below were made on the tree database of the main run of commit
``4e6b249``, with the uncommitted stage and the flow change that reads
``4_1_stitch.odb`` in shift hold repair. Each ran from a copy of its script
with 4 threads.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Script
     - Time
     - Peak memory
   * - ``stitch_h1``
     - ``scan_restitch.tcl`` on ``4_1_cts.odb``
     - 26 min (ordering 20 min)
     - 3.5 GB
   * - ``shift_h1``
     - ``shift_hold.tcl`` on the result of ``stitch_h1``
     - 11 min
     - 2.9 GB
   * - ``grt_h1``
     - ``route.tcl`` on the result of ``shift_h1``
     - 31 min
     - 4.7 GB
   * - ``stitch_h2``
     - ``scan_restitch.tcl`` as committed, on the same database
     - 16 min (ordering 10 min)
     - 3.5 GB

Between ``stitch_h1`` and ``stitch_h2`` the improvement loops were changed
to read the cost cache directly and to skip the turned-round copy of a
single unit, which gives the same move. ``stitch_h2`` wrote a chain
description identical to that of ``stitch_h1``, with the same report lines
but for the ordering time, and only ``stitch_h1`` was taken further.

The tree database has one fault of its own. The clock pin of
``clock_gate_clone_1334`` is open, so its four flops
(``u_slot_table.slot_index[0][1665]`` to ``[1672]``) have no clock. The
stage stopped on them at its first start::

   Error: scan_restitch.tcl, 231 clock_gate_clone_1334/CLK has no clock

For these runs the pin was joined to the nearest leaf-level net of the
``core_clk`` tree (``clknet_leaf_136_core_clk_port_buffer_clk``, 2.8 um
away) in a copy of the database. The main run's own database still has the
open pin, and its cause in the tree stage was not traced.

3. Results
----------

The stage reported the following lines. The hold estimate of the placement
stitch (9,894 links) came close to the 9,596 endpoints that shift repair
found in the main run::

   LINKS 6176 direct links under one leaf driver, median hold slack 48.1 ps at SS and 18.8 ps at FF
   ORDER 1217 s, 7 synchronizers kept as pairs, chains from the placement, leaf and branch starts: 14, 0, 2
   REMOVED 18 link buffers (2 of them hold buffers) and 136 lockup latches of the placement stitch
   RESTITCH 28219 flops in 16 chains of 1763 to 1764, 128 lockup latches against 136, 62738 um of stitch wire against 51473
   HOLD estimate of 2602 links that need a hold buffer, against 9894
   CELLS 135447, hold buffers 2281

Shift hold repair on the restitched database then reported::

   worst slack min -87.98
   tns min -22437.32
   [INFO RSZ-0046] Found 4861 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4874 hold buffers.
   worst slack max 0.00
   worst slack min 4.12
   CELLS 140340, hold buffers 7155

The table below sets these figures against the main run. The main run's
column comes from its own shift repair and global route logs, and its other
figures were measured on a copy of its ``4_2_shift.odb`` with the same clock
pin joined. Timing was read with ``report_stage.tcl``, one mode and corner a
session. The target check counts the stitch through any buffer on the way
against the half-perimeter of every signal net, since neither database is
routed. The slot-table band is taken as y from 100 to 140 um and x below
170 um.

.. list-table:: Main run of ``4e6b249`` against the restitched runs
   :header-rows: 1

   * - Figure
     - Main run
     - ``stitch_h1`` to ``grt_h1``
   * - Lockup latches
     - 136
     - 128
   * - Stitch wire, pin to pin before hold repair (stage's estimate)
     - 51,473 um
     - 62,738 um
   * - Stitch wire through the link buffers after shift repair (target check)
     - 73,025 um, 4.95%
     - 70,502 um, 4.80%
   * - Shift hold endpoints failing before repair
     - 9,596
     - 4,861
   * - Shift hold buffers added
     - 9,617
     - 4,874
   * - Hold buffers in all, and those on scan links alone
     - 11,900 and 9,566
     - 7,155 and 4,819
   * - Hold buffers in the slot-table band
     - 5,148
     - 2,983
   * - Cells after shift repair
     - 145,092
     - 140,340
   * - Shift hold WNS at SS (``core_clk``, ``mac_clk``, ``tck``)
     - -20.5, +25.9, +5.5 ps
     - +6.6, +25.8, +5.5 ps
   * - Shift hold WNS at FF (``core_clk``, ``mac_clk``, ``tck``)
     - -19.4, +5.1, +12.5 ps
     - +2.7, +5.1, +13.4 ps
   * - Func setup WNS at SS, ``core_clk`` (failing endpoints)
     - -81.7 ps (1,381)
     - -92.5 ps (2,076)
   * - Global route overflow
     - 1,204
     - 1,159
   * - Global route wire
     - 2,346,299 um
     - 2,344,202 um

The main run's shift hold at ``core_clk`` fails in the copy because its
repair never saw the four flops of the open clock pin. Its own report gave
``worst slack min 4.34`` over both corners. With the pin joined, 3 endpoints
fail at SS and 7 at FF, and at FF three of them are the scan inputs of those
flops. The others were not traced.

Shift hold buffers fell by half, and those in the slot-table band by 2,165.
Of the 7,155 hold buffers, 4,819 still serve scan links alone, against the
stage's estimate of 2,602 links. A link can take more than one buffer, and
the estimate takes the median slack of a short link, so the count was
expected to come out above it.

Global route overflow hardly changed. The next table gives it per layer.

.. list-table:: Global route overflow per layer, 10 extra iterations
   :header-rows: 1

   * - Layer
     - Main run
     - ``grt_h1``
   * - M2
     - 306
     - 282
   * - M3
     - 5
     - 3
   * - M4
     - 461
     - 472
   * - M5
     - 10
     - 7
   * - M6
     - 420
     - 395
   * - M7
     - 2
     - 0
   * - Total
     - 1,204
     - 1,159

The overflow in the band therefore does not come mainly from the hold
buffers. Where it lies in ``grt_h1`` was not mapped.

Setup in ``func`` at SS is 10.8 ps worse than in the main run, with 2,076
failing endpoints against 1,381 and a TNS of -49.2 ns against -29.9 ns. The
new links are longer, and each adds its wire to a functional output net,
which is one likely cause. It was not traced.

4. Checks
---------

The netlist checks were run on the netlist written from the database of
``shift_h1`` with the new chain description. The scan shift simulation
passed on every chain, with the lockup latches and the falling-edge flop of
chain 0 at its head::

   chain   flops  lockups  falling  expected  measured  errors  result
   0        1763        9   1 head      1763      1763       0  PASS
   15       1764        4        -      1764      1764       0  PASS
   16 chains, 5428 cycles, 0 failed
   SCAN_SHIFT PASS

The memory test through the TAP (``MBIST PASS``, 5,500 cycles) and the
four-state reset run (``RESET_X PASS``) passed on the same netlist. The
target check passed 9 of its 11 items::

   PASS 128 changes of clock tree, 128 lockup latches
   PASS chains match /var/cache/darter_wqf/build/h1_stitch/scan_chains.txt
   FAIL synthesized netlist 115585 cells, 104830 without buffers and ties, planned 50000 (45000 to 55000), 12 macros
   FAIL stitch 70502 um against 1469744 um of signal nets, 4.80%, under 4% (placed: half-perimeter estimate, not routed)

Both failures are also found on the main run's database. The cell count
comes from synthesis, and the stitch share is 4.95% there. The same check on
the main run's unpatched database stops at the open clock pin::

   FAIL scan chains: could not complete: clock_gate_clone_1334/CLK has no clock

5. Not run or not checked
-------------------------

* Detailed route, extraction and sign-off were not run on these databases,
  so the stitch share of routed wire was not measured. Placement parasitics
  with the clock wire on M5 were used, and the SRAMs' typical-only Liberty
  (estimates).
* Timing in ``bist`` was not read.
* The hold allowance, the weights of a buffer and a lockup latch, and the
  window were not varied.
* The cause of the open clock pin in the tree stage was not traced.
* Shift repair, global route and the netlist checks were not repeated on
  ``stitch_h2``, whose chain description is identical to that of
  ``stitch_h1``.
