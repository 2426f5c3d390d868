Target density 0.65, global routes by layer resistance, and a longer detailed route
====================================================================================

The earlier runs pointed to the density of the whole placement, not to one
block, as the cause of the stalled detailed route (``runs/route_spread.rst``,
section 4). This series placed the design at a target density of 0.65 in
place of 0.75 and took it through every tree and repair stage of the flow,
compared three global routes of the result, tried a second global router,
and ran the detailed route on the best of them without a bound until the
end of the working session stopped it. Every flow
stage ran at 8 threads and the detailed route at 12. The flow files are
those of ``129d22e`` with the target density changed (``d65``), committed as
``e20eacb`` on its own branch.

1. Placement at 0.65 (``d65``)
------------------------------

The run repeats ``dens_p1`` of ``runs/route_m3.rst`` exactly: placed
``func`` at SS -54.7 ps after the placement repair, -28.7 ps (TNS -2.3 ns)
after the setup repair stage, hold +5.0 ps after the shift check, 143,435
cells. The global route in arrival order gave the same 2,561.1 mm, and the
0th detailed-route iteration the same 147,890 violations, so the flow
repeats at its fixed thread counts.

2. Three global routes of one database (``g65_old``, ``g65_crit``, ``g65_slack``)
---------------------------------------------------------------------------------

The shift check database of ``d65`` was routed three times side by side:
in arrival order as the flow does, with ``-critical_nets_percentage 10``
alone, and with ``-critical_nets_percentage 10 -resistance_aware``. Each
session estimated the wires from the placement first, so that the router
has the nets' slack, and reported timing on the global route's own wires at
SS. Guide demand is the area of guides over bin area, summed over M2 to M7
in 20 um bins, as in ``runs/route_hot_block.rst``.

.. list-table:: Global routes of the ``d65`` shift check database
   :header-rows: 1

   * - Figure
     - Arrival order
     - Critical nets alone
     - Critical nets and resistance
   * - ``func`` at SS on the global route's wires
     - -441.0 ps, TNS -241.1 ns
     - -441.0 ps, TNS -241.1 ns
     - -66.8 ps, TNS -14.6 ns
   * - Worst hold, same wires
     - -181.7 ps
     - -181.7 ps
     - -6.1 ps
   * - Overflow
     - 0 after 16 extra iterations
     - 0 after 16 extra iterations
     - 0 after 16 extra iterations
   * - Wire length
     - 2,561.1 mm
     - 2,561.1 mm
     - 2,491.8 mm
   * - Vias
     - 1,667,078
     - 1,667,078
     - 1,788,335
   * - Usage of M2, M3, M4, M5, M6, M7
     - 50.5, 50.6, 53.4, 37.0, 52.9, 18.1%
     - the same
     - 47.7, 44.6, 51.1, 30.8, 57.5, 24.9%
   * - Guide demand, die's highest bin
     - 63.5
     - the same
     - 65.2
   * - Guide demand, x 120 to 180 and y 100 to 160 um
     - 28.7 to 62.7
     - the same
     - 27.4 to 63.5
   * - Time of the global route
     - 28 min
     - 28 min
     - 44 min

The critical-net option alone changed nothing, so the gain of ``grt_c1``
comes from the assignment of layers by resistance. On the wires in arrival
order, the worst path starts at ``u_slot_table.slot_busy[186]``, whose
output drives 42.4 fF at 559 ps of slew into an ``INVx1`` that drives
31.1 fF at 465 ps. Both nets are short on the placement, and the repair
stages sized them for that. On the wires by resistance the worst path ends
at ``u_xlat.untranslated_first[1][15]``.

At 0.75 the routing by resistance added 23% to the 0th detailed-route
iteration (``grt_c1``), and here it adds the same 7% of vias. The global
route in arrival order was therefore taken for the detailed route below.

3. Trial: the CUGR global router (``cugr_m4``)
----------------------------------------------

``global_route -use_cugr`` on ``main_m4``'s shift check database (density
0.75) finished in 2 minutes, against 15 to 46 for FastRoute, with 2,806.1
mm of wire against 2,423.7, and its own count put 162,581 units of overflow
on 90,736 nets, where FastRoute left none. Its guide demand ranged from
56.6 to 69.6 over the block, as FastRoute's did. It was not taken, and no
detailed route ran on it.

4. Trial: 0.65 with the blockage over the block (``dsp``)
---------------------------------------------------------

The blockage of ``spread_s2`` was added to the placement at 0.65. Placed
``func`` at SS was -98.8 ps after the placement repair. The scan restitch
stage then stopped twice, at 8 threads and at 1, with a segmentation fault
in the timer (``sta::Search::seedInputDelayArrival``, called from
``report_worst_slack -min``) after the new links were legalized. The
restitch on ``d65`` and on every earlier placement passed. With
``sta::network_changed`` called after the edits, the stage completed, but
its closing hold report read ``INF``, so the timer no longer saw the
constraints, and that call is not a fix. The cause was not found.
The later stages read the database afresh, and ``func`` at SS stood at
-196.4 ps (TNS -13.2 ns) after the setup repair stage, against -28.7 ps
without the blockage, so the trial was not routed.

5. Repair on a routed database
------------------------------

Repair after the detailed route was tried on the routed database of
``grt_c1`` (bounded at its 0th iteration) to learn what a scripted ECO stage
needs. Three points were found.

- ``extract_parasitics`` alone left the timer's worst setup slack at 0.0 ps.
  Written with ``write_spef`` and read back with ``read_spef``, the same
  extraction gave -307.0 ps (TNS -291.5 ns). The ECO stage must therefore
  go through a SPEF file.
- ``read_guides`` loads the guides, but the router then refuses to estimate
  parasitics from them (``GRT-0008``).
- ``repair_timing -setup`` on the extracted database (4,065 endpoints at
  -307.0 ps) ended in a segmentation fault at its first move without a
  global route in the session, and with ``global_route -start_incremental``
  before it, in an abort (signal 6) after ``RSZ-0075 makeBufferedNet failed
  for driver u_slot_table.slot_busy[6]``. The stock repair after a detailed
  route therefore cannot serve as the ECO here, and timing must be repaired
  on the global route's wires before the detailed route, as ``grt_r1`` did.

Extraction of the whole die took 9 to 11 minutes at 3 threads and 4.4 GB.

6. Detailed route of ``g65_old``
--------------------------------

The flow's detailed route ran on the global route in arrival order at 12
threads, with no bound on its iterations. It finished its 3rd iteration
and was stopped early in its 4th by the end of the working session, so no
routed database was written. The router's own lines::

   [INFO DRT-0199]   Number of violations = 147890.
   [INFO DRT-0199]   Number of violations = 76223.
   [INFO DRT-0199]   Number of violations = 76019.
   [INFO DRT-0199]   Number of violations = 26664.

.. list-table:: Violations after each iteration
   :header-rows: 1

   * - Iteration
     - ``g65_old`` (0.65)
     - ``route_m3`` (0.75)
   * - 0th
     - 147,890 (42 min, after 15 min of pin access)
     - 197,305
   * - 1st
     - 76,223 (51 min)
     - 129,095
   * - 2nd
     - 76,019 (41 min)
     - 134,546
   * - 3rd
     - 26,664 (30 min)
     - 79,564
   * - 4th
     - stopped
     - 64,915

The 2nd iteration removed only 204 violations, and it ran beside the CI
rehearsal of ``e20eacb`` and the ``dsp`` stages at low priority, so its
time is not the router's alone. The 3rd iteration left a third of the
violations that ``route_m3`` left at the same point. Peak memory was 29.9 GB. The figure
of the 3rd iteration was read from the router's log after the run had
been recorded as stopped in that iteration, and this section was
corrected to it. The density change still stays on its branch: its CI
rehearsal passed (``ci_e20eacb``), but the detailed route has not yet
shown that it ends.

7. Not run
----------

No run here went to sign-off. The three global routes were compared on
their own wires at SS alone. Where the markers of ``d65`` lie after its 0th
iteration was not binned.
