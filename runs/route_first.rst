First clock tree and route
==========================

The placed database of the CI command on a fresh clone (RTL ``2aec0aa``,
132,942 cells, ``core_clk`` at -530 ps after placement) was taken through the
new stages in a build folder of its own, with 8 threads: ``cts.tcl``,
``shift_hold.tcl``, ``route.tcl`` and ``detail_route.tcl``. Setup was not to
be closed here, since the RTL is being reworked for it. The aim was a routed
database on which every class of violation is known.

Clock trees
-----------

``cts.tcl`` takes the twelve macro clock pins off ``core_clk``, builds the
three trees from ``BUFx12_ASAP7_75t_L`` with clock wires estimated on M5, and
then hangs each macro group of four on a buffer fed from the ``core_clk``
register tree at about 40 ps ahead of the flops' mean arrival at FF. The tree
took 3 minutes. The builder's own lines::

   [INFO CTS-0011]  Clock net "core_clk" for macros has 856 sinks.
   [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6716 sinks.
   [INFO CTS-0033] Balancing latency for clock core_clk
   [INFO CTS-0036]  inserted 132 delay buffers
   CLOCK core_clk flop mean arrival 614.5 ps late at SS, 311.0 ps early at FF
   CLOCK u_qstate macros on clknet_4_8_0_core_clk: 27.4 ps early at FF, 71.1 ps at SS

The 856 "macro" sinks are the clock gates. The builder balances the gated
branches against the free ones only coarsely, and the clock pins of the gates
arrive about 300 ps before the flops that they gate. The table below gives
the register clock arrival of the final tree (``report_stage.tcl`` on
``4_2_shift.odb``, placement parasitics, one corner a session), late arrival
with the 5% derate, and the setup skew that ``report_clock_skew`` gives,
which includes the clock gates.

.. list-table:: Clock trees after the stage, func mode
   :header-rows: 1

   * - Clock
     - Registers
     - Arrival at SS (ps)
     - Mean at SS (ps)
     - Arrival at FF (ps)
     - Skew, SS and FF (ps)
   * - ``core_clk``
     - 26,566
     - 515.6 to 710.9
     - 622.1
     - 296.1 to 413.2
     - 333 and 202
   * - ``mac_clk``
     - 1,156
     - 381.0 to 411.6
     - 402.1
     - 237.1 to 261.6
     - 170 and 123
   * - ``tck``
     - 97
     - 250.8 to 262.4
     - 257.0
     - 134.6 to 145.4
     - 156 and 102

The insertion delay of ``core_clk`` is about twice the 300 ps of the plan,
and its register arrivals spread over 195 ps at SS. ``mac_clk`` keeps both
pass-through bands within 31 ps. The macro branch came out as listed below,
the best of up to five tree nets tried for each group.

.. list-table:: Macro clock offset ahead of the flops' mean arrival
   :header-rows: 1

   * - Group
     - Tree net
     - At FF (ps)
     - At SS (ps)
   * - Prefetch buffer
     - ``clknet_2_3_0_core_clk_regs``
     - 43.9
     - 87.4
   * - Queue state
     - ``clknet_4_8_0_core_clk``
     - 27.4
     - 71.1
   * - Translation cache
     - ``delaynet_39_core_clk``
     - 40.3
     - 94.9

The offset at SS is about twice that at FF, so the 40 ps planned for hold at
FF costs 70 to 95 ps of setup into the macros at SS.

Setup repair by sizing on the worst 5% of endpoints took ``core_clk`` from
-832 to -612 ps at SS. Most of the loss against placement is on the enables
of clock gates, whose clock arrives early (``_196540_/ENA`` was the worst
endpoint before repair).

Shift hold
----------

The first version of ``cts.tcl`` read ``shift.sdc`` after ``func.sdc`` in the
same session and repaired shift hold there (4,884 buffers, clean). A session
with ``shift.sdc`` alone then found 7,283 failing endpoints at SS, worst
-310 ps::

   TIMING shift SS core_clk hold  WNS    -310.3 ps  TNS   -206449.9 ps  failing 7283

``func.sdc`` disables the scan-in checks of the scan flops and cuts hold
between ``tck`` and ``core_clk``, and a later ``read_sdc`` takes neither
back, so the first repair never saw the scan links or the shift crossings.
Shift hold is now repaired in ``shift_hold.tcl``, a session of its own::

   [INFO RSZ-0046] Found 16125 endpoints with hold violations.
       final |       0 |   16096 |            0 |    +4.7% | -136.440 | -6952.216 | u_counters.u_request_sync.stage$_DFF_P_/D
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The ``4_1_cts.odb`` of this run came from the first version, so its shift
buffers are in the database too, 20,986 hold buffers in all. What is left
are the crossings into the synchronizers between ``tck`` and ``core_clk``,
whose trees differ by about 360 ps at SS. The plan builds ``tck`` and
``mac_clk`` toward the insertion delay of ``core_clk`` for this, which
``cts.tcl`` does not yet do.

Timing after the tree
---------------------

The table below gives the worst slack of each mode and corner on
``4_2_shift.odb`` (``report_stage.tcl``, placement parasitics). Clocks that
are not listed meet both checks.

.. list-table:: Slack after the tree and the hold repairs (ps, failing endpoints)
   :header-rows: 1

   * - Mode and corner
     - ``core_clk`` setup
     - ``core_clk`` hold
     - Other clocks
   * - func, SS
     - -633.8 (7,207)
     - +18.5
     - met
   * - func, FF
     - -81.3 (374)
     - -1.9 (1)
     - met
   * - bist, SS
     - -633.8 (6,901)
     - +18.5
     - met
   * - bist, FF
     - -81.3 (336)
     - +0.6
     - met
   * - shift, SS
     - met
     - -134.2 (75)
     - met
   * - shift, FF
     - met
     - -108.7 (587)
     - ``mac_clk`` hold -18.0 (1)

Setup at FF fails on clock-gate enables, again because of the early gate
clocks. No ``repair_design`` runs after the tree, and the hold buffers left
830 pins over the slew limit at SS, the worst the ``scan_out`` gates at
546 ps against 320.

Global route
------------

The east edge of the placed database had 202 ``pt_out`` pins beyond the
north edge of the die, and global route stopped::

   [ERROR GRT-0209] Pin pt_out_data[375] is completely outside the die area and cannot bet routed.

For this run the 577 pins were placed again along the east edge on M6,
0.4 um long in x, in the development copy only. The floorplan now draws them
that way itself.

With the stock layer adjustment of 0.25, global route had not removed its
overflow after 9 of its 50 extra iterations and 30 minutes, and a second run
at 0.10 was no better. A trial copy of ``route.tcl`` with
``-allow_congestion -congestion_iterations 5`` ended in 11 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1197013        710607           59.37%             6 /  1 / 16117
   M4             1305218        819058           62.75%             7 /  3 / 31502
   M6              981230        610806           62.25%             6 /  1 / 18041
   M7             1088563        200749           18.44%             3 /  5 / 1849
   Total          7651212       3981576           52.04%            27 / 22 / 72994
   [INFO GRT-0018] Total wirelength: 2707446 um

The average use is 52%, but the overflow lies in one column. The table below
sums the overflow of the congestion report in bins of 40 um by 25 um.

.. list-table:: Global-route overflow by place (sum over gcells)
   :header-rows: 1

   * - y (um)
     - x 40 to 80
     - x 80 to 120
     - x 120 to 160
     - x 160 to 200
   * - 150 to 194
     - 380
     - 3,752
     - 3,139
     - 1
   * - 100 to 150
     - 31
     - 3,675
     - 2,862
     - 29
   * - 50 to 100
     - 21
     - 3,238
     - 2,220
     - 110
   * - 0 to 50
     - 67
     - 3,728
     - 3,439
     - 841

The column from 80 to 160 um holds 95% of the overflow, and the block west of
40 um and east of 200 um has almost none. That column holds the slot table,
the tag table and the channels of the queue-state and cache macros, and 81%
of the overflow is horizontal (M2, M4, M6), the broadcast nets that cross it. ``route.tcl`` stops on this, as it should.

Detailed route
--------------

``detail_route.tcl`` was started on the trial global route with its
iterations bounded by ``DROUTE_END_ITER``, so that a first routed database
would exist within the time available. A first start with a bound of 5 was
stopped in its 0th iteration, since the later ones would not have ended in
that time. The second start, with a bound of 1, spent 20 minutes in pin
access under load from other jobs, and 71 minutes in its 0th iteration::

   [INFO DRT-0199]   Number of violations = 301350.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      2  28723   2053  14576    414  16751   1021   6949    870   7757    117    391
   eolKeepOut           0      0  46074      0  20587      0  29644      0  16599      0   6493      0    409
   [INFO DRT-0267] cpu time = 09:09:47, elapsed time = 01:11:03, memory = 27900.07 (MB), peak = 28236.28 (MB)
   Total wire length = 2337145 um.
   Total number of vias = 2573831.

A bound of 1 runs the 0th and the 1st iteration, so the router went on, and
it was stopped at the start of the 1st. No routed database was written. The
0th iteration left 301,350 violations, of which shorts (79,624) and
end-of-line keep-outs (119,806) are most, on M2 to M6 and their vias. The
wire is 2,337 mm, against 2,707 mm at global route, and none of it is on M8
or M9. The violations are where the global route overflowed, so they are not
a measure of the router on a routable layout. The next step is to remove the
overflow at placement (cell padding or a lower density in the column, or
less logic in the slot table) before another detailed route.

Not run or not checked
----------------------

* The ``4_1_cts.odb`` of this run is from the first ``cts.tcl``, and its
  pins were moved by hand, so the run is not one that ``make`` repeats.
* Shift hold is left at -134 ps (SS) and -109 ps (FF) on the crossings.
* No ``repair_design`` after the tree (830 slew violations at SS).
* Global route overflows, and the trial routed it anyway.
* No routed database, so ``final.tcl``, the GDS merge and ``views.tcl``
  have not run. Timing at global route and after detailed route,
  extraction, the power grid and the sign-off command were not run.
