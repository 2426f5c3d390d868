Route at density 0.65 with no large job beside it, and views from it
=====================================================================

The flow of ``f9214de`` (target density 0.65 in the flow, timing on the
global route's wires reported by the route stage) was run from an empty
build folder on a new machine (``main_f9214de``). Every stage ran at the
flow's 8 threads and the detailed route at 12, bounded at its 3rd iteration
with ``DROUTE_END_ITER=3``. Beside the flow stages ran only the ``rtl``
check of ``rtl_k1`` (``runs/rtl_check_trace.rst``, section 4), and beside
the detailed route only the 3-thread trial of section 6, so the route's 12
threads and the trial's 3 together did not exceed the machine's 15 cores. The fill, final netlist, GDS and hand-off views
were then written from the bounded route. Two trials ran on the same
databases: a repair on the global route's wires (``grt_rep1``) and a
detailed route continued from the bounded one (``drt_res1``).

1. The flow repeats at its thread counts
----------------------------------------

Every figure that ``d65`` and ``g65_old`` gave (``runs/route_density.rst``)
came out the same: 104,886 logic cells at synthesis, placed ``func`` at SS
-96.2 ps, -28.7 ps (TNS -2.3 ns) after the setup repair stage, 143,435
cells after the shift check, a global route of 2,561.1 mm and 1,667,078 vias
with no overflow, and the detailed route's own lines::

   [INFO DRT-0199]   Number of violations = 147890.
   [INFO DRT-0199]   Number of violations = 76223.
   [INFO DRT-0199]   Number of violations = 76019.
   [INFO DRT-0199]   Number of violations = 26664.

The route stage now reports ``func`` at SS on its own wires, which the
earlier runs had read in separate sessions::

   worst slack max -441.00
   tns max -241078.17
   worst slack min -181.69
   tns min -6072.60

2. Stage times
--------------

The table below gives the time of each stage, read from the dates of the
databases and the router's own lines.

.. list-table:: Stage times of ``main_f9214de``
   :header-rows: 1

   * - Stage
     - Time
   * - Synthesis
     - 4 min
   * - Floorplan, power grid and scan swap
     - under 1 min
   * - Placement with scan stitch, placement repair
     - 6 min, 4 min
   * - Clock trees, scan restitch, shift hold
     - 15 min, 8 min, 6 min
   * - Setup repair, shift check
     - 21 min, 2 min
   * - Global route with its timing report
     - 16 min
   * - Detailed route: pin access, iterations 0 to 3
     - 5 min; 18, 20, 19 and 15 min (78 min in all, 30.2 GB peak)
   * - Fill, final netlist, GDS and views (3 threads)
     - 11 min

The synthesized netlist to the bounded route took 2 h 47 min. The same
four iterations took 42, 51, 41 and 30 minutes in ``g65_old``, which ran
beside the CI rehearsal and other flow stages. The router is
therefore about twice as fast without competing jobs as the records of the
earlier runs suggest,
and the iteration times above are the ones to plan by.

3. Hand-off views from the routed database
------------------------------------------

``make views`` wrote the LEF abstract, Liberty at SS and FF (each in a
session of its own), the SPEF from ``extract_parasitics``, the final
netlist, the three SDC files and the GDS from the route bounded at its 3rd
iteration. The views stand for an unfinished route with 26,664 violations,
so its SPEF and the timing models describe wires with shorts and gaps.
They show that the view stages work on a routed database. No view was read
back or checked against the design.

4. Netlist checks on the final database
---------------------------------------

``make netlist-checks`` ran on the final database of the bounded route.
Every chain shifted on the final netlist, the four-state reset run and the
memory test through the TAP passed (5,500 cycles), and the target checks
passed but for the cell count. The stitch check could trace every chain
through the routed wires this time, where the bounded routes of
``route_r2`` and ``route_m3`` had left split nets on the way::

   PASS 135 changes of clock tree, 135 lockup latches
   PASS stitch 52216 um of routed wire on 40273 nets against 2214164 um of routed signal wire, 2.36%, under 4% (pin to pin 67434 um)
   FAIL synthesized netlist 115470 cells, 104874 without buffers and ties, planned 50000 (45000 to 55000), 12 macros

The stitch figure rests on a route that still holds 26,664 violations, so
the wires it sums can change as the route is finished. It lies well below
the estimates of 4.80% that divided by the half-perimeter of every net.

5. The placement
----------------

In ``runs/placed.png``, drawn from this run's placed database, the slot
table's cells reach round the prefetch buffer's macros into the 16 um
channel between them and the column east of them. The worst setup path on
the global route's wires starts at ``u_slot_table.slot_busy[186]``, as in
``g65_old``, whose first two nets are short on the placement
(``runs/route_density.rst``). On the route's wires they carry 42.4 fF at
559 ps of slew and 31.1 fF at 465 ps, 806 ps of the path in two stages.
Where that flop stands against the macros was not traced.

6. Repair on the global route's wires (``grt_rep1``)
----------------------------------------------------

A session script ran the global route of the flow on the shift check
database with both corners loaded, then the order of the stock flow:
``repair_design``, an incremental global route with legalization,
``repair_timing -setup``, the same again, and ``repair_timing -hold``
with a 5 ps margin. It ran at 3 threads beside the detailed route. The
figures are the worst over SS and FF on the global route's wires.

.. list-table:: Repair on the global route's wires
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - Global route
     - -343.4 ps
     - -357.6 ns
     - -209.3 ps
     - -96.7 ns
   * - ``repair_design`` (1,331 buffers on 635 nets)
     - -419.1 ps
     - -373.8 ns
     -
     -
   * - ``repair_timing -setup`` (467 buffers, 3,647 resized)
     - -106.6 ps
     - -38.7 ns
     - -209.7 ps
     - -97.5 ns
   * - ``repair_timing -hold`` (3 buffers)
     - -125.1 ps
     - -60.0 ns
     - -135.7 ps
     - -0.8 ns

The repair ended with 147,331 cells (3,896 more) after 1 h 43 min. The
global route of this session gave 2,563.2 mm against the flow's 2,561.1 mm
and -343.4 ps against -441.0, because both corners were loaded and the
stage's own report reads SS alone. Hold repair found 1,946 failing
endpoints, inserted 3 buffers and stopped with RSZ-0064. The repaired
database was not routed in detail, so its effect on the router is not
known. The repair takes the worst setup path on the route's wires from
-441 ps to about -110 ps at the cost of 3% more cells, and it is the step
that the rule of starting a detailed route with timing nearly met calls
for.

7. Detailed route continued from the bounded one (``drt_res1``)
---------------------------------------------------------------

A session script read the bounded route and ran ``detailed_route`` on it
again without a bound, to learn whether a route can be carried on from a
saved database. The router kept the wires: 30% into its new 0th iteration
it counted 11,544 violations, where a fresh route counts 147,890 at the end
of that iteration. It stopped three times with ``DRT-1231`` on flop pins
that had no access point, about 20%, 50% and 90% into its new 0th
iteration, on nets with no marker in the bounded route's report. The
first stop's lines and one of the second::

   [ERROR DRT-1231] Pin u_slot_table.slot_qp\[1\]\[642\]$_DFFE_PP_/D does not have access point
   [ERROR DRT-1231] Pin return_data\[30\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_slot_table.slot_record\[1\]\[414\]$_DFFE_PP_/SE does not have access point

Each retry took the wires off the nets of every pin reported so far, five
in all, and started again, as ``signoff help closing`` describes for an ECO
route. The fourth attempt ran on without a stop at 12 threads, beside the
CI rehearsal for its first half hour, and was stopped after its 6th
iteration to close the session. Its own lines::

   [INFO DRT-0199]   Number of violations = 26342.
   [INFO DRT-0199]   Number of violations = 26296.
   [INFO DRT-0199]   Number of violations = 26289.
   [INFO DRT-0199]   Number of violations = 19994.
   [INFO DRT-0199]   Number of violations = 15175.
   [INFO DRT-0199]   Number of violations = 12550.
   [INFO DRT-0199]   Number of violations = 11105.

The router's schedule starts again from its 0th iteration, whose first
three iterations hold the count where the bounded route left it, as they
did in the fresh route before its 3rd. From the new 3rd iteration on, it
fell by 24%, 24%, 17% and 12% an iteration, at 7 to 11 minutes each with
about 28 GB. The fall slows, so at this rate the route does not end within
a few more iterations, and where the 11,105 violations lie was not binned.
No database was written.

.. list-table:: Violations of the fresh route and of its continuation
   :header-rows: 1

   * - Iteration
     - Fresh route (``main_f9214de``)
     - Continued (``drt_res1``)
   * - 0th
     - 147,890
     - 26,342
   * - 1st
     - 76,223
     - 26,296
   * - 2nd
     - 76,019
     - 26,289
   * - 3rd
     - 26,664
     - 19,994
   * - 4th
     - not run
     - 15,175
   * - 5th
     - not run
     - 12,550
   * - 6th
     - not run
     - 11,105

8. Not run
----------

No sign-off run was made on this database, so the figures of ``route_m3``
stand in ``signoff/pending``. The repaired database of ``grt_rep1`` was
not routed in detail. No route reached its end, and the fresh route was
not run beyond its 3rd iteration, so it is not known whether it would have
fallen as fast as the continued one. The CI command ran on a clean clone of
``ab62e95`` with an empty ``HOME`` in 32 minutes and passed (``ci_ab62e95``).
