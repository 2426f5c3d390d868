First placement at full size
============================

The netlist of the first full-size synthesis (145,979 cells, RTL at
``fba9484``) went through the floorplan, the power grid, the scan swap,
global placement, the scan stitch and ``repair_design`` at SS. The outline
came out at 321.4 x 200.9 um (core 317.1 x 196.6 um) at 51.8%::

   OUTLINE die 321.408 x 200.880 um, core 317.088 x 196.560 um, cells 21054.8 um2 (scan), macros 11235.8 um2, utilization 51.8%
   SWAP DFFHQNx1_ASAP7_75t_L 27357
   SWAP TAP muxes 92, clock gates moved to scan_en 652
   STITCH 27450 flops in 16 chains of 1715 to 1716, 4 passes, 97 lockup latches, 50845 um of stitch wire

Timing-driven placement
-----------------------

The first attempt kept the resizer's changes in the timing-driven
iterations, as the placer does by default. Each such iteration rebuffers
the whole netlist, and it had covered 26,600 of 134,000 driver pins after
18 minutes::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
       13300 |     +0.2% |     879 |     1552 |    120698
       26600 |     +0.6% |    1484 |     3536 |    107398

The placer now removes the synthesis buffers first and runs one virtual
iteration at 30% overflow (``-keep_resize_below_overflow 0``,
``-timing_driven_net_reweight_overflow {30}``), so that the iteration only
weights nets. ``repair.tcl`` buffers the placed netlist once. Global
placement then took 10 minutes. A placement without timing weights ran
alongside for comparison.

.. list-table:: Global placement with and without timing weights, after repair_design
   :header-rows: 1

   * - Figure
     - Timing-driven
     - Wirelength only
   * - HPWL after global placement (mm)
     - 1,164
     - 1,130
   * - ``core_clk`` WNS (ps)
     - -2,626
     - -3,474
   * - ``core_clk`` TNS (ns)
     - -11,017
     - -11,778
   * - Failing endpoints
     - 13,812
     - 13,782
   * - Stitch wire (mm)
     - 50.8
     - 50.0

The timing-driven placement stays.

Placed timing
-------------

A database with ``repair_design`` and legalization, but no ``repair_timing``,
was timed in each mode at SS with wires estimated from placement.

.. list-table:: Placed timing before setup repair
   :header-rows: 1

   * - Mode
     - ``core_clk`` WNS / TNS (ps)
     - ``mac_clk`` WNS (ps)
     - ``tck`` WNS (ps)
   * - func
     - -2,622 / -11,082,546
     - +63.6
     - 0.0 (latch borrow)
   * - shift
     - +1,959
     - +3,008
     - 0.0 (latch borrow)
   * - bist
     - -2,622 / -10,891,697
     - +63.6
     - 0.0 (latch borrow)

Of the 13,889 failing ``core_clk`` endpoints in func, 3,692 run from
``u_slot_table`` to itself, 2,901 from top-level registers into it, 1,372
from top-level registers into ``u_tag_table``, and 1,216 from ``u_desc_out``
and ``u_cpl_rx`` into the slot table. The worst path families are:

.. list-table:: Worst path families in func
   :header-rows: 1

   * - From
     - To
     - Slack (ps)
   * - ``u_cpl_rx.skid_read``
     - ``u_slot_table.slot_status``
     - -2,622
   * - ``core_rst`` (reset synchronizer output)
     - ``u_slot_table.slot_state``
     - -2,369
   * - ``issue_tail`` (``u_qstate`` output register)
     - enables of the slot table's clock gates
     - -2,315
   * - ``u_desc_out.group_any``
     - ``u_slot_table.slot_state``
     - -2,310

The worst path fans the skid read pointer out to the 512-bit skid
multiplexer, then through about 40 buffers of long wire across the die into
the slot lookup and the status update of all 256 slots. The synchronous
reset reaches the 14,265 slot-table flops through one register. These are
RTL structure and need pipelining or register replication in the slot
table. Placement and buffering alone can't recover 2.6 ns.

The floorplan check passed all 72 items on this database. The chains
measure 50.8 mm against 1,439 mm of legalized HPWL, 3.5%, to be set
against routed wirelength later.

After setup repair
------------------

With ``repair_timing`` by threshold swap, sizing and pin swap on the worst
5% of endpoints (see the setup repair record), the same placement gave the
following, with 158,668 cells of which 7.3% SLVT.

.. list-table:: Placed timing after setup repair, SS
   :header-rows: 1

   * - Mode
     - ``core_clk`` WNS / TNS (ps)
     - ``mac_clk`` WNS (ps)
     - ``tck`` WNS (ps)
   * - func
     - -1,630 / -8,691,794
     - +63.6
     - 0.0 (latch borrow)
   * - shift
     - +1,959
     - +3,007
     - 0.0 (latch borrow)
   * - bist
     - -1,630 / -8,561,459
     - +63.6
     - 0.0 (latch borrow)

``mac_clk`` meets its bound of -59 ps and ``core_clk`` misses its bound of
-50 ps by 1.58 ns. The worst families are unchanged in kind: the skid read
pointer into the slot status (-1,630 ps), ``u_desc_out.group_any`` into
its own stage index and into the slot state (-1,630 ps), and the
``issue_tail`` registers into the enables of the slot table's clock gates
(-1,627 ps). The floorplan check again passed all 72 items.

Not run here: hold at FF and the fast corner, which come after the clock
tree.
