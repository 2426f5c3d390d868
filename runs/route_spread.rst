Global route by slack, and a spread of the slot table's block
=============================================================

Two causes of the routed misses of ``route_m3`` were taken up in this
series of runs. The first is timing on the global route's wires, where
``func`` at SS stood at -698.4 ps because long fanout nets went round the
prefetch buffer (``runs/route_m3.rst``, section 4). The second is the block
of the slot table's link and index registers at x 120 to 180 and
y 100 to 160 um, which left seven in ten of the detailed route's violations
(``runs/route_hot_block.rst``). Every run here starts from the databases of
``main_m4`` (commit ``2a4463d``, the same content as ``e78e322`` for every
flow file), at 8 threads, with the detailed route at 12.

1. Global route by slack (``grt_c1``)
-------------------------------------

The global route of ``main_m4``'s shift check database was run again with
``-critical_nets_percentage 10 -resistance_aware``, after
``estimate_parasitics -placement`` so that the router has the nets' slack.
The nets of the worst tenth by slack then take precedence in the congestion
iterations, and the layer of each segment is chosen with its resistance.
The timing was reported in the same session on the global route's wires
(SS alone), as in ``runs/route_m3.rst``.

.. list-table:: Global route in arrival order (``route_m3``) and by slack
   :header-rows: 1

   * - Figure
     - Arrival order
     - By slack (``grt_c1``)
   * - ``func`` at SS on the global route's wires
     - -698.4 ps, TNS -614 ns
     - -90.7 ps, TNS -23.1 ns
   * - Worst hold, same wires
     - -108.7 ps
     - +7.3 ps
   * - Overflow
     - 0 after 18 extra iterations
     - 0 after 18 extra iterations
   * - Wire length
     - 2,423.7 mm
     - 2,351.7 mm
   * - Vias of the global route
     - 1,697,347
     - 1,817,131
   * - Usage of M2, M3, M4, M5, M6, M7
     - 45.9, 46.6, 49.2, 34.7, 49.1, 19.7%
     - 43.4, 41.5, 47.5, 28.9, 52.3, 24.5%
   * - Detailed route, 0th iteration
     - 197,305 (``route_m3``)
     - 242,163
   * - Time of the global route
     - 15 to 46 min
     - 56 min (6 threads, beside other runs)

The worst path on the new wires runs from ``finish_high[11]`` to
``u_desc_out.finish_index_held[10]``, and its launch and capture clocks
arrive at 357.1 and 313.7 ps. The path of ``route_m3``, whose launch leaf
arrived 198 ps after its capture leaf on the old wires, no longer leads::

   0.3571 ^ finish_high[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.5158 ^ finish_high[11]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   17.8 fF, 228.6 ps slew
   0.9144 ^ _119702_/Y (OR2x2_ASAP7_75t_R)                    19.7 fF, 160.0 ps slew
   1.3759 v u_desc_out.finish_index_held[10]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   -90.7 ps slack (VIOLATED)

The detailed route's 0th iteration on these guides left 23% more
violations than on the guides in arrival order. The sum of its report by
place moves them out of the slot table's block into the register rows at
x 0 to 160 and y 60 to 120 um, and cut spacing on V3 and V4 (4,197 and
3,724 markers) now stands among the largest types, in line with the 7%
more vias of the global route.

.. list-table:: Markers of the 0th iteration on ``grt_c1``, by type and layer
   :header-rows: 1

   * - Type
     - Layer
     - Markers
   * - End-of-line keep-out
     - M2
     - 5,072
   * - End-of-line spacing
     - M2
     - 4,635
   * - Cut spacing table
     - V3
     - 4,197
   * - Metal spacing
     - M3
     - 4,144
   * - Short
     - M2
     - 4,118
   * - Cut spacing table
     - V4
     - 3,724

2. Trial: placement driven by routability (``rd_p1``)
-----------------------------------------------------

Global placement was run with ``-routability_driven``. With the layers at
full capacity, its estimate put the weighted congestion of the worst tiles
at 0.806, under its target of 1.01, and it ended without inflating any
cell. With the flow's capacity held back for the detailed router set before
global placement, 1,953 tiles (1.03%) overflowed and the weighted
congestion was 1.132, but each round inflated only 0.2 to 0.7% of the cell
area, and twelve rounds brought it no lower than 1.068. The block is about 6%
of the core, so inflation of the worst 1% of tiles does not spread it. The
trial was stopped in global placement.

3. Trial: a partial blockage of 65% over the block (``spread_s1``, ``spread_s2``)
---------------------------------------------------------------------------------

Global placement kept a partial blockage with a maximum density of 65%
over x 120 to 180 and y 100 to 160 um (1,263 um2 more of fixed area in its
log). The blockage was removed once global placement was done, because
``blk_p1``, which kept its blockage of 40%, failed in detailed placement
(``DPL-0036``). Whether the detailed placer reads a partial blockage as a
full one was not checked. Here no legalization failed. Every later stage up
to the shift check is the flow's own. The global route was then run both
in arrival order (``spread_s2``) and by slack as in section 1
(``spread_s1``).

.. list-table:: Bins of x 120 to 180 um after global placement and scan stitch
   :header-rows: 1

   * - Row (y, um)
     - Cell density, ``main_m4`` (%)
     - Cell density, blockage (%)
     - Signal pins per um2, ``main_m4``
     - Signal pins per um2, blockage
   * - 140 to 160
     - 54 to 56
     - 30 to 34
     - 14.8 to 15.8
     - 7.8 to 9.8
   * - 120 to 140
     - 58 to 60
     - 36 to 39
     - 14.6 to 17.0
     - 8.4 to 9.2
   * - 100 to 120
     - 59 to 64
     - 39 to 42
     - 14.2 to 15.8
     - 9.0 to 10.0

The displaced cells filled the bins east of the completion intake at
x 280 to 320 and y 80 to 120 um (39 to 54%, against 8% before) and the rows
at y 60 to 100 um. The table below follows the run through the flow.

.. list-table:: Stages with the blockage against ``main_m4``
   :header-rows: 1

   * - Figure
     - ``main_m4``
     - Blockage
   * - Half-perimeter wire after global placement
     - 1.0174 m
     - 1.0319 m
   * - ``func`` at SS before and after legalization
     - -45.6 and -55.8 ps
     - -43.5 and -137.7 ps
   * - ``func`` after the tree, before and after its repair
     - -371.3 and -87.6 ps
     - -556.4 and -36.3 ps
   * - ``func`` after the setup repair stage
     - -2.9 ps (TNS -12.0 ps)
     - -2.9 ps (TNS -7.1 ps)
   * - Hold after the shift check, ``func`` and ``shift``
     - +5.1 and +5.0 ps
     - +5.0 and +5.0 ps
   * - Cells after the shift check
     - 141,677
     - 142,372
   * - Clock gate copies
     - 3,387
     - 3,985
   * - Lockup latches and stitch wire after the restitch
     - 118, 63,399 um
     - 132, 61,989 um
   * - Global route in arrival order (``spread_s2``)
     - 0 overflow after 18 extra iterations, 2,423.7 mm, 1,697,347 vias
     - 0 overflow after 22 extra iterations, 2,593.5 mm, 1,717,897 vias
   * - Detailed route on it, 0th iteration
     - 197,305 (``route_m3``)
     - 185,946
   * - Global route by slack (``spread_s1``)
     - 0 overflow after 18 extra iterations, 2,351.7 mm (``grt_c1``)
     - 0 overflow after 22 extra iterations, 2,488.3 mm
   * - Detailed route on it, 0th iteration
     - 242,163 (``grt_c1``)
     - 229,253

The worst placed path after legalization (-137.7 ps) runs from
``beat_tag[7]`` through the long wires of the completion intake to
``u_xlat.miss_frame[0][4]``, with two single-strength gates driving 7.9
and 12.2 fF at 171 and 212 ps of slew. The repair stages after the tree
recover it.

The global route's guides were summed by 20 um bin over M2 to M7 (area of
guides over bin area), as in ``runs/route_hot_block.rst``. In the block
the demand fell from 54 to 69 to 26 to 61, and the die's highest bin from
69.2 to 66.3, since the rows at y 60 to 120 um west and south of the block
now carry 58 to 66.

The detailed route's 0th iteration on the guides in arrival order
(``spread_s2``) took 44 minutes after 15 minutes of pin access, at 12
threads and 28.5 GB, and left 185,946 violations against 197,305, 6% fewer.
The block is nearly clean, with 102 to 684 markers a bin against several
thousand, but the west rows at x 0 to 80 and y 100 to 120 um, where the
displaced logic went, now hold 2,322 to 3,483 markers a bin::

   y \ x       0     20     40     60     80    100    120    140    160    180
     140      10      6    138    253    138     74    149    102    139     15
     120     761    733   1078   1102    357    221    236    258    141     22
     100    2322   3483   2882   2790    261    175    407    684    490     60
      80     165    581   1505    589    519    585    750   1615   1653    360

On the guides by slack (``spread_s1``) the 0th iteration took 51 minutes
after pin access and left 229,253 violations against 242,163 on
``grt_c1``, 5% fewer, the same share as in arrival order.

Spreading the block therefore moved most of its violations to the rows
that took its neighbours, and the count over the die fell by little. The
block was the worst spot of a placement that is crowded for the detailed
router over most of the die.

4. Outcome
----------

Neither change was taken into the flow. The global route by slack cuts
the timing miss on the global route's wires from -698.4 to -90.7 ps but
adds 23% to the detailed route's violations. The blockage is free in
timing after the setup repair stage, but removes only 6% of the
violations, costs 7% of wire, and puts placed ``func`` at -137.7 ps against
the trial bound of -50 ps. Its commit ran the CI command on a clean clone
with an empty ``HOME`` (``ci_d504d0d``, rc 0) and stays on its own branch.

The runs point to the density of the whole placement. A target density of
0.65 over the die left 25% fewer violations after the 0th iteration
(``dens_p1``), against 6% for the spread of one block, and the platform's
own default is 0.60. The next trial joins a lower target density with the
global route by slack and a repair in the global route's own session,
judged at the 0th iteration and on the global route's wires.
