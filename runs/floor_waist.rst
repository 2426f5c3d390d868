Cache row, macro channels and global route capacity
===================================================

Global route of ``grt_h1`` left 1,159 overflow, all but 6 of it horizontal
(M2 282, M4 472, M6 395), in one column from x 100 to 130 um over the full
height of the die. This record traces that column to the floorplan and
gives the runs that removed it: ``floor_e1`` (floorplan, placement, tree,
restitch, shift hold and global route of a changed floorplan at 8 threads),
``grt_e1b`` (global route of the same tree database with capacities per
layer) and ``grt_h1b`` (the same global route on the tree database of
``grt_h1``, on the old floorplan). All runs are on the netlist of the frozen
RTL (``e8a25d6``). The capacities alone remove the overflow, so the flow
keeps the old floorplan and its placement, with only the pins changed.

1. Cause
--------

The congestion report of ``grt_h1``, summed in 20 um bins, put 1,039 of the
1,159 in the bins from x 100 to 140::

   y \ x    80  100  120  140
   160       4  138    0    0
   140      54  120    0    0
   100      31  121   39    0
    40      15   25  102    2

The queue-state row stood from x 22.1 to 113.0 um at the north edge and the
cache row from 96.3 to 187.1 um at the south edge. The macros block M1 to
M4, so between x 96 and 113 a west-to-east net had M2 and M4 over only 108
of the 192 um of core height, and M6 alone over the other 84. The nets
whose pins lie on both sides of that line were counted on the tree database
by their pins' bounding boxes: 4,584 cross x = 110 um, against 4,467 at
x = 85 and 4,236 at x = 135, so the demand is flat across the middle and
the column follows the capacity. The rest of the overflow sat at the mouths
of the channels between facing macros (x 84 to 96 under the queue-state
row, x 113 to 125 over the cache row), which the placer had filled with
logic.

2. Changes tried
----------------

.. list-table:: Floorplan and flow changes of ``floor_e1``
   :header-rows: 1

   * - Change
     - Reason
   * - The cache row starts 14 um east of the queue-state row (x 127.0 to
       217.9 um), and the descriptor pins start 2 um east of it
     - No vertical line crosses both macro rows
   * - A soft placement blockage over each of the six macro channels
     - Global placement keeps logic out of the channels, and repair and hold
       buffers still legalize into them
   * - Routability-driven global placement
     - Its estimate found no overflow (``GPL-0041 Total routing overflow:
       0.0000``), so it inflated no cell and changed nothing
   * - Pins at their layer's minimum width (0.024 um on M4 and M5, 0.032 um
       on M6 and M7)
     - The 0.048 um pins broke M4.W.3 and M5.W.3 (even multiples of the
       minimum width) and bent the wires that met them (M7.AUX.3) in the
       DRC of ``route_r2``

3. Results
----------

.. list-table:: Global route before and after
   :header-rows: 1

   * - Run
     - Overflow (M2 / M4 / M6)
     - Wire (mm)
     - Time
   * - ``grt_h1``, old floorplan, 0.25 held back on every layer
     - 1,159 (282 / 472 / 395)
     - 2,344
     - 28 min
   * - ``floor_e1``, new floorplan, 0.25 on every layer
     - 619 (132 / 251 / 222)
     - 2,365
     - 24 min
   * - ``grt_e1b``, new floorplan, 0.25 on M2 and M3, 0.20 on M4, 0.15 on M5,
       0.10 on M6 and M7, 30 extra iterations
     - 0
     - 2,237
     - 17 min

With the new floorplan the overflow left in ``floor_e1`` lay from x 100 to
140 in the south half, 98 of its 344 gcells there over the cache row, where
M6 is the only horizontal layer. M6 and M7 have no cell pins, so the router
needs less of their capacity held back, and with 0.10 held back there the
route has no overflow. Usage is then 45% on M2 and M3, 48% on M4, 47% on M6,
29% on M5 and 12% on M7.

The cost is setup. The same netlist placed at -107.1 ps at SS (1,690
failing endpoints) against -41.5 ps (719) on the old floorplan, and after
the tree, restitch and shift hold at -161.2 ps (2,811) against -103.1 ps
(2,187), both from one report script with propagated clocks on wires
estimated from placement (the shift-hold stage's own report had given
-92.5 ps for the old floorplan). The paths from the translation
unit into the slot table lead in both (592 endpoints against 368 at
placement, 783 against 898 after shift hold), and the moved row adds
failing paths into the slot table from the unnamed logic (507) and from
the MBIST controller into the buffer (162). Three other floorplans were placed to find the cause: the cache
row 2 um east of a queue-state row moved 6 um west, with and without the
channel blockages and with and without routability-driven placement. All
three placed between -101.7 and -105.7 ps, so neither the size of the move,
the blockages nor the placement mode explains the loss on its own. The
cause is not yet traced.

4. Capacities alone
-------------------

The global route of ``grt_e1b`` was then run on the tree database of
``grt_h1``, whose floorplan has both macro rows over x 96 to 113 um
(``grt_h1b``, 4 threads, 17 minutes). It also ends without overflow, with
2,199 mm of wire::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1226256        549814           44.84%             0 /  0 /  0
   M4             1353173        641982           47.44%             0 /  0 /  0
   M6             1301835        576454           44.28%             0 /  0 /  0
   Total          8670876       3176384           36.63%             0 /  0 /  0

The floorplan change is therefore not needed for global route, and it costs
58 ps of setup after the tree. The flow keeps the old macro places, channels
and placement, and takes over only the pins at minimum width and the
capacities. A placement of the old floorplan with the new pins
(``place_e5``) gave the same 127,355 cells and -41.5 ps as before, so the
pins do not move the placement.

The detailed route of ``floor_e1`` (``route_e1``) was already running when
``grt_h1b`` ended, and it was left to run, since it is the first route
without global overflow. Its figures describe the routability of a layout
without overflow; its timing belongs to the floorplan that was given up.


5. Detailed route without global overflow
-----------------------------------------

``route_e1`` ran ``detail_route.tcl`` on the global route of ``grt_e1b`` at
12 threads. Pin access took 16 minutes, the 0th iteration 42 and the 1st
53, at a peak of 29.1 GB. The run was stopped in its 2nd iteration at the
end of the session, so it wrote no database::

   [INFO DRT-0199]   Number of violations = 172846.
   [INFO DRT-0199]   Number of violations = 102448.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   3668      0   2382      0    252      0    181      0
   EOL                  0   5083      0   2774      0   2910      0    667      0    173      0     19
   Metal Spacing       10   2371      0   5809      0   2178      0    559      0    199      0     19
   Short                0   8224    544   5050    124   5663    133   1068     28    598     12     25
   eolKeepOut           0  20631      0   8908      0  15837      0   3475      0    921      0     60

.. list-table:: Detailed route violations by iteration
   :header-rows: 1

   * - Run
     - Global overflow
     - 0th
     - 1st
   * - ``route_main_4e6b249`` (10 threads)
     - 1,204
     - 170,536
     - 82,555
   * - ``route_r2`` (14 threads)
     - 1,159
     - 168,901
     - not run
   * - ``route_e1`` (12 threads)
     - 0
     - 172,846
     - 102,448

Global overflow is therefore not what holds the detailed route back in its
first iterations. The violations are end-of-line keep-out, shorts and
spacing on M2 to M4. The router writes their places only in its report at
the end (or every fifth iteration), so where they stand was not seen in
this run. Global placement packs the cells to a target density of 75%, and
the slot table's band reached 80 to 96% cell cover after the tree, which
crowds the pins on M1 and M2. Each iteration takes about an hour, so a
route to the end needs a session of its own, started from a global route
that is ready at its start.
