Detailed-route violations in the slot table's block
===================================================

The bounded detailed route of ``route_m3`` left seven in ten of its
markers in one block at x 120 to 180 and y 100 to 160 um
(``runs/route_m3.rst``). This record measures what sets that block apart
and gives the trials that followed. Every database here was rebuilt from a
fresh checkout of ``2a4463d`` with an empty build folder (run ``main_m4``).
Each stage repeated ``route_m3`` exactly: ``func`` at -2.9 ps after the setup
repair stage, 141,677 cells after the shift check, 0 overflow and
2,423,727 um of global route.

1. What the block holds
-----------------------

The placed database (``3_1_place.odb``) was read by a short script that
sorts cells into 20 um bins. The block holds 2,041 of the 2,048 flops of
``u_slot_table.slot_link`` and 740 of ``slot_index``, with 3,103 ``OA33x2``,
858 ``AND4x1`` and 701 ``OR3x1``. These are the slot table's per-slot link
registers and their three one-hot read ports (walk, release and claim), each
an AND-OR tree over all 256 slots, so every link bit feeds three trees that
span the whole array.

2. Measures that do not set the block apart
-------------------------------------------

The table below compares the block's worst row of bins (y 120 to 140, which
held 15,436 markers) with rows of the same columns that held few. Signal
pins per um2 and cell density come from the placed database, clock pins and
clock gates from the tree database (``4_4_hold.odb``), and guide demand
from the global route's guides (area of guides over bin area, summed over
M2 to M7).

.. list-table:: Bins of x 120 to 180 um, by row
   :header-rows: 1

   * - Row (y, um)
     - Markers (``route_m3``)
     - Signal pins per um2
     - Cell density (%)
     - Clock pins a bin
     - Guide demand, M2 to M7
   * - 160 to 180
     - 0
     - 14.7 to 16.0
     - 52 to 55
     - 243 to 313
     - 38.4 to 46.4
   * - 140 to 160
     - 4,942
     - 14.8 to 15.8
     - 54 to 56
     - 212 to 437
     - 54.4 to 61.5
   * - 120 to 140
     - 15,436
     - 14.6 to 17.0
     - 58 to 60
     - 331 to 529
     - 61.0 to 69.2
   * - 100 to 120
     - 3,887
     - 14.2 to 15.8
     - 59 to 64
     - 314 to 560
     - 59.4 to 62.3
   * - 80 to 100
     - 1,637 (with the row below)
     - 14.2 to 15.2
     - 57 to 65
     - 256 to 339
     - 61.5 to 65.7

Pin density is the same in the row north of the block, which held no
marker, and the flop block at x 0 to 100 and y 80 to 120 carries more clock
pins (571 to 979 a bin) with few markers. Guide demand is highest in the
block (69.2 against 66 at most elsewhere), but only by a few percent. None
of these measures explains the markers alone.

3. Trial: padding of pin-dense cells (``pad_p1``)
-------------------------------------------------

The detailed placer kept one site free on each side of every cell with
four or more signal pins at 0.6 or more pins a site (``OA33x2``, ``AND4x1``,
``OR3x1`` and the like, 70 masters in each threshold flavour), in every stage that
legalizes.

.. list-table:: Padding trial against the rebuilt main
   :header-rows: 1

   * - Figure
     - ``main_m4``
     - ``pad_p1``
   * - ``func`` after placement, SS
     - -55.8 ps
     - -56.5 ps
   * - ``func`` after the setup repair stage
     - -2.9 ps (TNS -12.0 ps)
     - -4.5 ps (TNS -6.7 ps)
   * - Cells after the shift check
     - 141,677
     - 141,495
   * - Global route
     - 0 overflow, 2,423.7 mm
     - 0 overflow, 2,472.3 mm
   * - Detailed route after the 0th iteration
     - 197,305 (``route_m3``)
     - 201,514

The 0th iteration took 47 minutes after 11 minutes of pin access, at 12
threads and 27.5 GB. Padding left the count where it was, which agrees with
section 2: pin access is not what the block lacks. The trial was stopped
after its 0th iteration and the padding was not taken into the flow.

4. Where the block's demand comes from
--------------------------------------

The global route's guides of ``main_m4`` were split by net. Of the guide
area inside the block, 58.6% belongs to nets whose guides lie wholly inside
it (11,683 nets), 20.9% to nets that reach at most 20 um beyond it and
20.5% to nets that reach farther (4,621 nets together). The block is
therefore crowded by its own wiring, the link and index registers and their
read trees, and not by nets that pass through.

5. Trial: capacity held back over the block (``reg_r1``)
--------------------------------------------------------

On the database of ``pad_p1``, the global route held back a tenth more of
every layer over the block (0.35 on M2 and M3, 0.30 on M4, 0.25 on M5 and
0.20 on M6 and M7), so that nets passing through would go round. The
block's own nets cannot leave it, and the global route was still removing
overflow in its 23rd extra iteration after 2 h 17 min, where the same
database without the adjustment needed 19 iterations and 50 minutes. The
trial was stopped without a detailed route, and the adjustment was not
taken into the flow.

6. Trial: a partial blockage over the block (``blk_p1``)
--------------------------------------------------------

Global placement of ``main_m4``'s scan netlist was run again with
``create_blockage -region {120 100 180 160} -max_density 40``. The placer
honours it (2,165 um2 more of fixed area in its log), and the block's cell
density fell from 52 to 64% to 20 to 26%, with 4.7 to 6.2 signal pins per
um2 against 14.2 to 17.0. The displaced cells went mostly to the east edge
(x 280 to 300 um and y 80 to 140 um, now 35 to 56% dense), which held almost
no cells before and lies far from the slot table. The repair stage on
that placement ended at -62.4 ps before legalization (-45.6 ps on
``main_m4`` at the same point), and the detailed placer then failed on 286
of its buffers (``DPL-0036``), so the trial stopped there. Where those
buffers stood was not traced.

7. Next step
------------

Since the block's own nets make most of its demand, capacity can only be
found by giving the slot table's link and index arrays more area, or by
fewer wires in their read ports. The placer offers two ways to spread one
block without moving the rest: padding of the array's instances in global
placement, or a partial placement blockage with a maximum density over the
block (``create_blockage -max_density``). The blockage at 40% of section 6
spread the block but sent its cells to the east edge, so a milder bound, or
padding of the arrays' own instances, is the next trial, judged at the
global route's guides and the 0th iteration of the detailed route. A target
density of 0.65 over the whole die left 25% fewer violations after the 0th
iteration and cost 26 ps of estimated setup (``dens_p1``). Fewer read
ports on the link array would cut its wiring at the source, but the RTL is
frozen, and whether two of its three ports can share one tree has not been
studied.
