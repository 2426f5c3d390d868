First route of the trial netlist
================================

The placed database of main (RTL ``e8a25d6``, flow of ``668dcbe``) was taken
through the clock-tree, shift-hold, global-route and detailed-route stages in
build folders of their own (``be1``, then ``be1g``). The aim was the first
routed database of the current RTL, so that every class of violation is
known. The clock-tree stage was the version of ``4c655b8``, from before the
tree rework of ``fc9b7ac``.

Placement
---------

``make place`` on a fresh build folder repeated the CI run ``ci_e8a25d6``
exactly, which confirms that the flow repeats at a fixed thread count::

   TIMING func  core_clk WNS    -41.5 ps  TNS    -8560.9 ps  failing 719
   TIMING bist  core_clk WNS    -41.5 ps  TNS    -8430.2 ps  failing 705
   TIMING func  mac_clk  WNS    345.1 ps  TNS        0.0 ps  failing 0
   TIMING shift core_clk WNS   4714.0 ps  TNS        0.0 ps  failing 0

Routability at placement
------------------------

The first trial (``runs/route_first.rst``, RTL ``2aec0aa``) overflowed by
72,994 at global route. Before any new tree was built, global route was run
on placed databases alone, with 5 extra iterations, to see whether that was
still so. The RTL work since then has removed it.

.. list-table:: Global route without a clock tree, 5 extra iterations
   :header-rows: 1

   * - Database
     - Nets
     - Wire (mm)
     - Overflow
   * - ``route_first``, RTL ``2aec0aa``, density 0.60, with tree and hold buffers
     - not recorded
     - 2,707
     - 72,994
   * - RTL ``6e842f6`` with the rate work, density 0.75, after repair
     - 123,312
     - 1,987
     - 425
   * - main, RTL ``e8a25d6``, density 0.75, before repair
     - 107,295
     - 1,706
     - 15

Clock tree and shift hold
-------------------------

``cts.tcl`` of ``4c655b8`` took 34 minutes on 8 threads. The tree is as
deep and as early at the clock gates as in the first trial::

   CLOCK core_clk flop mean arrival 580.3 ps late at SS, 300.3 ps early at FF
   worst slack max -325.66     (after the tree, before repair)
   worst slack max -161.81     (after bounded setup repair)
   worst slack min 7.19
   CELLS 136298, tree buffers 5038, hold buffers 3723

``shift_hold.tcl`` then found 17,253 endpoints with hold violations in
shift, added 17,265 buffers in 15 minutes and left the crossings between
``tck`` and ``core_clk`` at -154.4 ps::

   [INFO RSZ-0046] Found 17253 endpoints with hold violations.
   worst slack min -154.45
   CELLS 153563, hold buffers 20988

Global route
------------

With the 26,000 tree and hold buffers, global route no longer converged in
time. The stage's own run, which allows no overflow, had reached its 12th of
50 extra iterations after 45 minutes, about 3.5 minutes an iteration, and
was stopped. A copy that allows congestion after 10 extra iterations ended
in 26 minutes::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1231665        614423           49.89%             3 /  1 / 357
   M4             1339999        711619           53.11%             5 /  1 / 2192
   M6             1003791        496786           49.49%             4 /  1 / 1523
   M7             1110736        176886           15.93%             1 /  4 / 275
   Total          7837406       3512884           44.82%            16 / 14 / 4830
   [INFO GRT-0018] Total wirelength: 2436598 um

The tree and hold buffers added 730 mm of wire to the 1,706 mm of the
placed netlist. The overflow lies in one column from 85 to 115 um, over the
whole height between the queue-state and cache macros, and a spot near the
output at (265, 55) um. In that column a fifth of the nets that the report
names are clock nets, the rest mostly repair and synthesis nets. The table
below sums the overflow of the congestion report's gcells (2,278 in all,
against the router's 4,830, which counts each layer) with
``scripts/congestion_map.py``, which also draws ``runs/congestion_be1g.png``
(horizontal overflow magenta, vertical yellow, north up).

.. list-table:: Overflow by place (sum over gcells), horizontal and vertical
   :header-rows: 1

   * - y (um)
     - x 40 to 80
     - x 80 to 120
     - x 120 to 160
     - x 240 to 280
   * - 150 to 200
     - 0
     - 577
     - 0
     - 0
   * - 100 to 150
     - 15
     - 650
     - 10
     - 0
   * - 50 to 100
     - 0
     - 255
     - 76
     - 517
   * - 0 to 50
     - 1
     - 102
     - 75
     - 0

Sign-off logic checks on the tree database
------------------------------------------

The shift-hold database was given to the sign-off command as a final
database (``--only size,structure,crossings,equiv,rtl``). Size and
equivalence with the synthesized netlist passed. Structure found 45
constant outputs, all zero by the interface specification (the sideband's
reserved bits and status bits 3:2, the six line-offset bits of the read
address and the top two tag bits), and crossings found that the shift entry
named ``u_tap.data_shift``, which no chain ends on any more. Both are now
listed correctly, and the two checks passed on the same database (12 of 12
crossings, 7 of 7 structure items).

The ``rtl`` check, which compares the netlist with the RTL, grew to 35 GB
and was killed by the kernel's out-of-memory handler on the 47 GB machine,
while two global routes and a clock-tree run held about 12 GB::

   Out of memory: Killed process 14659 (python3) total-vm:36649576kB, anon-rss:35146656kB

A full sign-off run of this design therefore needs the machine to itself.

Detailed route
--------------

``detail_route.tcl`` was started on that global route with 10 threads and
its iterations bounded at 8. Its first start stopped at once, because the
router's own ``-bottom_routing_layer`` is refused in this OpenROAD
(``DRT-0509``); the stage now takes its layers from ``set_routing_layers``
alone. Pin access took 14 minutes and the 0th iteration 47 minutes at a
peak of 28 GB::

   [INFO DRT-0199]   Number of violations = 202621.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   5043      0   3501      0    501      0    191      0
   EOL                  0   9817      0   5160      0   3858      0    909      0    162      0     33
   Metal Spacing       37   5187      0   9096      0   3365      0   1454      0    346      0     47
   Rect Only            0      0      0      0      0    183      0     78      0    330      0   1671
   Short                0  18815   1294  10280    257   7907    294   2329    123   1500     56    148
   eolKeepOut           0  44736      0  16559      0  21275      0   4823      0    821      0    122
   Total wire length = 2061512 um.
   Total number of vias = 2438627.

Most of the violations are on M2 and M3, where the cells' pins are reached.
Cell area per 10 by 20 um bin of the same database (instances without taps
and fill) shows why: the band from 100 to 140 um in y, which holds the slot
table, is 80% to 96% covered from the west edge to 170 um, against the 75%
that placement aimed at, because the tree and hold buffers were legalized
into it. The run was stopped at the start of its 1st iteration, since the
remaining iterations would not have ended in the time left, and no routed
database was written.

Global route with the reworked tree
-----------------------------------

The shift-hold database of the reworked tree stage (``runs/cts_fc9b7ac.rst``,
same placement, 145,225 cells, 2,429 functional and 9,607 shift hold
buffers) was routed the same way, with congestion allowed after 10 extra
iterations, in 23 minutes on 4 threads::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1226244        589416           48.07%             3 /  0 / 282
   M4             1339999        690527           51.53%             4 /  0 / 448
   M6             1003791        487214           48.54%             2 /  0 / 432
   Total          7831985       3394745           43.34%            12 /  4 / 1182
   [INFO GRT-0018] Total wirelength: 2354753 um

The overflow fell from 4,830 to 1,182, and the spot near the output is gone.
The column from 80 to 120 um stays (``runs/congestion_be2g.png``), with
1,136 of the 1,152 gcell overflow of the report between 80 and 160 um. At
its north end it lies in the channel between the two queue-state macros of
pair 1, whose pins face each other there on M4, and at its south end near
the channel of the first two cache macros.

The same detailed-route stage on this global route (8 threads) spent 63
minutes in its 0th iteration at a peak of 27 GB and left 172,008
violations, against 202,621 with the older tree. Most are still
end-of-line keep-outs and shorts on M2 and M3, where the cells' pins are
reached, so the crowding of the band, not the tree, is the main cause. The
run was stopped at the start of its 1st iteration::

   [INFO DRT-0199]   Number of violations = 172008.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   Short                0      3  15785   1079   7798    208   5642    204   1338     90    879     29     40
   eolKeepOut           0      0  42351      0  13375      0  16385      0   2582      0    282      0     28
   Total wire length = 1993451 um.

Placement trials for routability
--------------------------------

The global placer's routability mode was tried at the same density, and a
lower density, on the same netlist. Placement sees almost no congestion,
because the buffers that crowd the band come later, so the mode found
nothing to inflate::

   [INFO GPL-1005] Routability final weighted congestion: 0.7599
   [INFO GPL-1012] Total routability artificial inflation: 0.00 (+0.00%)

A target congestion of 0.70 instead of 1.01 also inflated nothing, and that
run was stopped. A density of 0.70 placed ``core_clk`` at -61.0 ps after
repair (TNS -19.4 ns), against -41.5 ps at 0.75, outside the trial bound, so
the spread that routing would need costs timing that the block does not
have. Neither setting is kept.

.. list-table:: Placement trials on the netlist of ``e8a25d6``
   :header-rows: 1

   * - Placement
     - Routability mode
     - ``core_clk`` after repair, SS
     - Kept
   * - density 0.75
     - off
     - -41.5 ps (TNS -8.6 ns)
     - yes
   * - density 0.75
     - on, no inflation
     - stopped before repair
     - no
   * - density 0.70
     - on, no inflation
     - -61.0 ps (TNS -19.4 ns)
     - no

Next
----

Three causes are left for a routable layout of this RTL. Shift hold takes
four fifths of the hold buffers, because the chains are stitched before the
tree exists, so a second stitch in tree order after the tree should remove
most of them. The channels of the queue-state and cache macro pairs are 12
um wide and the placer fills them with logic, so soft blockages over them
are the next placement trial. The slot table's band is still the densest
part of the block, and any RTL change that shrinks the slot table's
per-slot fields frees it.

Not run or not checked
----------------------

* No routed database, so fill, the GDS merge, the final netlist, the views
  and the full sign-off run have not run on this RTL.
* Timing after global or detailed route was not measured.
* The ``rtl`` check of the sign-off command did not finish (out of memory).
