Capacity held back on the lower layers in global route
======================================================

After its 0th iteration the detailed route of ``g65_old`` (target density
0.65, ``runs/route_density.rst``) left 75,000 of its 147,890 violations on
M2 and 32,000 on M3. The largest groups were end-of-line keep-out on M2
(40,242), shorts on M2 (14,620) and end-of-line spacing on M2 (8,853). The
route stage holds back 0.25 of M2 and M3 for pin access, half the default
of the flow scripts (0.5), and less on the upper layers, because 0.25 on
every layer overflowed when the floorplan was set
(``runs/floor_waist.rst``). This series asked whether a
larger reserve on the lower layers, with less on M5 to M7, now routes
without overflow and leaves the detailed router room on M2 and M3.

1. Runs
-------

The shift check database of ``d65`` (``4_4_hold.odb``, the flow of
``e20eacb``) and that of ``main_m4`` (density 0.75) were routed from a
session script that repeats the route stage with other reserves. Each
session estimated the wires from the placement first and reported timing
on the global route's own wires at SS. The four routes and a fifth, which
added ``-critical_nets_percentage 10 -resistance_aware`` and a repair in
the same session, ran side by side, each on one core.

The table below gives the reserve held back on each layer.

.. list-table:: Reserves of the trials
   :header-rows: 1

   * - Layer
     - Flow
     - Profile A
     - Profile B
   * - M2
     - 0.25
     - 0.55
     - 0.65
   * - M3
     - 0.25
     - 0.45
     - 0.50
   * - M4
     - 0.20
     - 0.30
     - 0.30
   * - M5
     - 0.15
     - 0.15
     - 0.10
   * - M6
     - 0.10
     - 0.10
     - 0.10
   * - M7
     - 0.10
     - 0.05
     - 0.00

2. Results
----------

The table below compares the routes of the ``d65`` database with the
flow's own route of the same database. Demand and resource are the global
router's own units from its final congestion report.

.. list-table:: Global routes of the ``d65`` shift check database
   :header-rows: 1

   * - Figure
     - Flow (``g65_old``)
     - Profile A (``adj_dA``)
     - Profile B (``adj_dB``)
   * - M2 demand of resource
     - 618,382 of 1,224,728
     - 408,462 of 679,273
     - 331,635 of 526,958
   * - M4 demand of resource
     - 722,541 of 1,353,173
     - 821,479 of 1,198,461
     - 848,359 of 1,198,461
   * - M6 demand of resource
     - 688,237 of 1,301,835
     - 818,714 of 1,301,835
     - 842,112 of 1,301,835
   * - M7 demand of resource
     - 264,483 of 1,459,923
     - 502,525 of 1,460,266
     - 608,880 of 1,647,597
   * - Overflow
     - 0 after 16 extra iterations
     - 1,167 after 30 (M6 630, M4 324, M2 186)
     - 2,926 after 30 (M6 1,623, M4 812, M2 422)
   * - Wire
     - 2,561.1 mm
     - 2,990.8 mm
     - 3,096.7 mm
   * - ``func`` at SS, setup
     - -441.0 ps
     - -3,331.2 ps (TNS -2,000 ns)
     - -2,298.3 ps (TNS -1,783 ns)
   * - ``func``, hold
     - -181.7 ps
     - -143.8 ps
     - -101.0 ps
   * - Time
     - 28 min
     - 3 h 41 min
     - 3 h 54 min

Profile A with the route by slack (``adj_rAres``) ended its global route
with 1,071 units of overflow and 2,992.8 mm, and was stopped in its repair,
which a route with overflow cannot use. Profile A on ``main_m4``
(``adj_mA``) was stopped in its 19th extra iteration to give the others
memory bandwidth. The times are those of five routes side by side and
are not the router's alone.

3. Diagnosis
------------

The horizontal layers bind. In the flow's route, M2, M4 and M6 carry
2,029,160 units of demand on 3,879,736 of resource (52%), and M3, M5 and
M7 carry 1,733,934 on 4,789,612 (36%). Profile A takes M2 from 50% to 60%
of a smaller resource and moves the rest of its demand to M4 and M6, which
then overflow. Of the 1,072 congested gcells in the report of ``adj_dA``,
629 lie at x 120 to 200 and y 0 to 120 um (bins of 40 um), over the slot
table and the translation unit, and almost all of them are horizontal.
Detours around them add 17% of wire and leave ``func`` 3.3 ns short on
the route's wires.

The guides of ``g65_old`` were read for the horizontal demand over that
area (guide area on M2, M4 and M6 within x 120 to 200 and y 0 to 120 um).
Nets less than 20 um wide give 33% of it, nets 20 to 60 um wide 47%, and
nets over 120 um wide 1%. Nets that lie wholly inside the area give 52%,
and nets of the ports 0.3%. The demand is therefore the local wiring of the
slot table's and the translation unit's logic, not buses passing through
or the pin order.

The die therefore has no horizontal capacity to spare for the reserve
that the detailed router needs on M2 at this placement. A reserve on the
lower layers cannot be bought by the global route's settings, and neither
profile was taken.

4. Where this leaves the route
------------------------------

Three lines of attack have now missed a detailed route that ends: spreading
the placement (padding, a blockage over the slot table's block, a target
density of 0.65; ``runs/route_hot_block.rst``, ``runs/route_spread.rst``,
``runs/route_density.rst``), the global route's order and router (by slack,
CUGR), and the capacity held back for the detailed router (this record).
What is left is fewer horizontal wires, either in the RTL (the slot table's
per-slot read trees, and the cell count, which is twice the plan) or in a
floorplan of lower utilization, which would miss the specification's 52%.

5. Not run
----------

No detailed route ran on these global routes, because each overflowed. The
routes were timed at SS alone, and the repair of ``adj_rAres`` did not
finish.
