Placement of the integrated trial netlist
=========================================

Commit ``e8a25d6`` joins the timing work of ``5a03c18`` (placed at -45.0 ps,
``runs/place_5a03c18.rst``) with the descriptor-rate work (workload 2.047 to
2.005 cycles per descriptor, specification section 5.1, review row DR-14),
on the flow of ``8051342``: placement density 0.75, a fanout limit of 16 in
``repair_design`` and rebuffering in setup repair. The two sides met in the
completion skid's head registers, where the merge keeps the latest-hit match
and way beside the registered error, fault and lookup strobe. The bench gave
9 of 10 runs (workload 2.005, as on the rate branch) and the unit benches
passed before the placement.

The run is the CI command (``bash .ci/run``) on a clean checkout of
``e8a25d6`` with an empty ``HOME``, 8 threads. Its lines::

   SIGNOFF PARTIAL darter_wqf (not signed off): 1 passed; open: bench, coverage
   CELLS logic 104842 all 115597
   OUTLINE die 314.496 x 196.560 um, core 310.176 x 192.240 um, ... utilization 51.0%
   SYNCHRONIZERS 7 first stages followed by their second stage
   STITCH 28219 flops in 16 chains of 1763 to 1764, 4 passes, 136 lockup latches, 48131 um of stitch wire
   CELLS 127355, LVT 41849, RVT 74697, SLVT 10809 (8.5%)
   TIMING func  core_clk WNS    -41.5 ps  TNS    -8560.9 ps  failing 719
   TIMING func  mac_clk  WNS    345.1 ps  TNS        0.0 ps  failing 0
   TIMING shift core_clk WNS   4714.0 ps  TNS        0.0 ps  failing 0
   TIMING bist  core_clk WNS    -41.5 ps  TNS    -8430.2 ps  failing 705

The table below follows ``core_clk`` from the placement of ``2aec0aa`` to this
run.

.. list-table:: Placed ``core_clk`` timing at SS, ``func``
   :header-rows: 1

   * - Run
     - RTL and flow
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
   * - ``place_2aec0aa``
     - ``2aec0aa``, density 0.60
     - -529.7
     - -1,660
     - 6,310
   * - ``ci_a16525c``
     - ``2aec0aa``, density 0.75 and fanout limit
     - -168.0
     - -346
     - 4,600
   * - ``integ_5c0732b_rate``
     - ``6e842f6`` with the rate work
     - -92.5
     - -160
     - 4,162
   * - ``repB_5c0732b_rate``
     - the same netlist, rebuffering in setup repair
     - -85.9
     - -102
     - 3,265
   * - ``place_5a03c18``
     - ``5a03c18``, before rebuffering
     - -45.0
     - -2.0
     - 170
   * - ``ci_e8a25d6``
     - ``e8a25d6``, this run
     - -41.5
     - -8.6
     - 719

``core_clk`` is within the trial bound of -50 ps in ``func`` and ``bist``, and
``mac_clk`` (+345 ps) and shift are met. The worst path runs from the guard
slots of the completion skid into the translation unit's pending rereads, and
368 of the failing endpoints lie between ``u_xlat`` and the slot table. The
rate work adds about 6 ns of TNS against ``5a03c18``; placements of nearly
equal netlists have spread by about 70 ps (``runs/place_5a03c18.rst``), so
the margin of 8.5 ps is thin.

Utilization at the floorplan is 51.00%, inside its bound of 52 plus or minus
1 by 0.002 point, because the floorplan rounds the core height to the
nearer multiple of 8 rows and then widens the core to the die's aspect
ratio. With a core height of 190.08 um instead of 192.24 um (one step of 8
rows less) the same netlist would sit at 52.2%. Commit ``e566280`` took the height nearer 52% (52.2% on a 311.04 x
194.40 um die), and the CI command on a clean checkout of it placed
``core_clk`` at -56.0 ps in ``func`` and ``bist`` (TNS -19.7 ns, 1,014
failing endpoints), outside the trial bound, with the same netlist. The
change was reverted (``91fd7f3``), so the floorplan check's utilization item
stays 0.002 point inside its bound, and a netlist a few hundred cells smaller
would fail it.

The early check of the sign-off command on the placed database passed its
four checks (``SIGNOFF PARTIAL``, 4 passed), the floorplan check passed 75 of
75 items, and the CI command ended with exit 0 in about 40 minutes.

Not run here: the clock trees, hold at either corner, routing and the fast
corner.
