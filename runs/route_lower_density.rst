Lower placement density: 0.55 on the outline and 0.45 on a larger one
=====================================================================

At a target density of 0.65 the detailed route left 26,664 violations after
its 3rd iteration, a third of what 0.75 left at the same point
(``runs/route_density.rst``, section 6), so the placement's density is the
lever that has moved the route most. At 0.65 the placer still packs the
cells above the outline's own density. Its minimum feasible density, cell
area over free core area, is 0.51 on the specification's outline at 52%
utilization, so 0.65 leaves about a fifth of the free rows empty. This
series placed the design looser in two ways and took each through every
stage of the flow to the 0th detailed-route iteration:

* ``d55``: the outline of the flow (51.0% utilization) at a target density
  of 0.55, close to the feasible 0.51, so that the cells fill the free
  rows nearly evenly.
* ``u44``: an outline sized for 44% utilization (338.688 x 211.680 um die,
  43.9% at the floorplan, 1.6:1 kept) at a target density of 0.45, against
  a feasible 0.42. This outline misses the specification's 52% and was run
  only to learn how much area the route needs.

The flow files are those of ``3477208`` with the density and, for
``u44``, the utilization of the floorplan changed, on local branches that
were not committed. Flow stages ran at 8 threads for ``d55`` and 6 for
``u44``, side by side, and each detailed route at 12 threads, alone.

1. Placement and repair
-----------------------

The table below compares both runs with ``d65`` (0.65 on the same outline,
``runs/route_density.rst``). Timing is ``func`` at SS on wires estimated
from placement, and each repair figure is the last row of that repair's
own table.

.. list-table:: Placement and repair stages
   :header-rows: 1

   * - Figure
     - ``d65``
     - ``d55``
     - ``u44``
   * - Minimum feasible density
     - 0.51
     - 0.51
     - 0.42
   * - Placer's final overflow
     - 0.099
     - 0.185 (GPL-0999, reverted to iteration 407)
     - 0.099
   * - Legalized HPWL after the placement repair
     - 1,401 mm
     - 1,503 mm (+7%)
     - 1,647 mm (+18%)
   * - Placement repair, WNS and TNS at its end
     - -54.7 ps, -24.4 ns
     - -107.1 ps, -86.7 ns
     - -121.6 ps, -254.3 ns
   * - Setup repair stage, WNS and TNS at its end
     - -28.2 ps, -2.1 ns
     - -194.7 ps, -95.6 ns
     - -174.4 ps, -250.3 ns
   * - Worst endpoint after the setup repair
     - ``u_xlat.miss_frame[3][27]``
     - ``u_tap.data_shift[40]``
     - ``u_tap.data_shift[49]``
   * - Restitched stitch wire
     - 61,242 um
     - 62,144 um
     - 65,224 um
   * - Cells after the shift check
     - 143,435
     - 144,486
     - 146,650

The placer of ``d55`` did not reach its overflow target of 0.10 and kept
the iteration of lowest overflow, so its rows are less even than the
target implies. In both looser runs the worst endpoint is a TAP data
register loaded from the MBIST controller across the 1,000 ps bound of the
``core_clk`` to ``tck`` crossing. The controller sits at the centre of the
macros and the TAP at the east edge, and spreading lengthens that path.

2. Global route
---------------

The table below gives each global route's own figures. The flow's settings
were used unchanged.

.. list-table:: Global route of the shift check database
   :header-rows: 1

   * - Figure
     - ``d65`` (``g65_old``)
     - ``d55``
     - ``u44``
   * - Overflow, extra iterations
     - 0 after 16
     - 312 after 30 (M6 220, M4 58, M2 34)
     - 0 after 10
   * - Wire length
     - 2,561.1 mm
     - 2,886.4 mm
     - 2,632.3 mm
   * - Vias
     - 1,667,078
     - 1,871,491
     - 1,573,387
   * - Usage of M2, M3, M4, M5, M6, M7
     - 50.5, 50.6, 53.4, 37.0, 52.9, 18.1%
     - 55.6, 59.3, 60.3, 47.7, 51.7, 19.3%
     - 54.6, 48.9, 51.4, 24.5, 46.2, 5.4%
   * - Usage of all layers
     - 43.4%
     - 48.9%
     - 38.1%
   * - Time
     - 28 min
     - 1 h 59 min
     - 16 min

Spread to 0.55 on the specification's outline, the design's legalized
half-perimeter wire grew by 7% and its global-route wire by 13% over
``g65_old``, and the route overflowed on the horizontal layers, which
already bind at 0.65 (``runs/route_layer_reserve.rst``). All 300 gcells
of the congestion report lie in one column at x 180 to 200 um, over the
die's height. The west macro of the prefetch buffer (y 86 to 170 um) and
the east way of the translation cache (y 2 to 44 um) stand in that column
and block M2 to M4, so east-west wires cross it on M6 over the macro or
through the two gaps. On the larger outline at 0.45 the route had 19% more
capacity and needed 3% more wire than ``g65_old``, and it converged in 10
extra iterations.

3. Detailed route, 0th iteration
--------------------------------

The flow's detailed route ran on each global route at 12 threads, bounded
at its 0th iteration (``DROUTE_END_ITER=0``). The router's own lines for
``u44``::

   [INFO DRT-0199]   Number of violations = 97122.
   [INFO DRT-0267] cpu time = 06:07:58, elapsed time = 00:32:45, memory = 26167.14 (MB), peak = 28174.43 (MB)

The table below gives the router's count by layer after the 0th iteration,
summed over its classes, against ``g65_old``.

.. list-table:: Violations after the 0th iteration
   :header-rows: 1

   * - Figure
     - ``route_m3`` (0.75)
     - ``g65_old`` (0.65)
     - ``d55`` (0.55)
     - ``u44`` (0.45, larger outline)
   * - All layers
     - 197,305
     - 147,890
     - 142,473
     - 97,122
   * - M2
     - not recorded here
     - 74,865
     - 70,663
     - 59,713
   * - M3
     - not recorded here
     - 32,207
     - 32,873
     - 19,266
   * - M4
     - not recorded here
     - 25,702
     - 23,369
     - 12,073
   * - M2 end-of-line keep-out alone
     - not recorded here
     - 40,242
     - 37,839
     - 33,135
   * - Wire length, vias
     - not recorded here
     - 2,207.9 mm, 2,342,938
     - 2,472.0 mm, 2,508,597
     - 2,295.2 mm, 2,239,915
   * - Pin access and 0th iteration
     - not recorded here
     - 15 and 42 min
     - 10 and 39 min
     - 9 and 33 min

At 0.45 on the larger outline the count fell by a third against 0.65 on
the specification's outline. M3 fell by 40% and M4 by 53%, but M2 by a
fifth only, and end-of-line keep-out on M2 by 18%. In ``route_m3`` the
rest of the die was close to routed by the 7th iteration, and seven in ten
of the markers left lay in the slot table's block (``runs/route_m3.rst``,
section 2), so a count after the 0th iteration overstates what a full
route leaves. The router's report of ``u44`` holds 51,897 markers,
because it stops at 10,000 of a class. They are spread over every row of
logic, with no bin of 20 um above 1,215 (at the descriptor output, x 280
to 300 um), and the block at x 120 to 180 and y 100 to 160 um holds 10%
of them.

At 0.55 on the specification's outline the 0th iteration left 142,473,
4% fewer than at 0.65, on a global route that overflowed by 312 units and
carried 13% more wire. Spreading on this outline therefore did not help
the detailed router.


4. Not run
----------

No timing was taken on the global route's wires, and neither run went to
sign-off. The outline of ``u44`` misses the specification's utilization
and is not proposed for the flow.
