Setup repair in the functional view
===================================

The flow of RTL ``4c1e5be`` with the routability-driven placement of
``0b9f141`` was run again from an empty build folder on a new machine
(``int_35283f3``, 8 threads, commit ``35283f3``, whose scripts equal
``0b9f141``'s). Synthesis, placement, the tree, the restitch and the shift
hold stage repeated ``int_0b9f141`` exactly: 116,597 logic cells, 144,010
placed cells, 16 chains of 1,923 to 1,926 flops with 140 lockup latches,
and 160,687 cells after the shift hold stage. This record covers the setup
repair stage that followed, the change to its timing view, and a global
route of the shift stage database. Timing figures are at SS on wires
estimated from placement.

1. The setup repair stage of ``int_35283f3``
--------------------------------------------

The stage took about 35 minutes. In its own view, ``func.sdc`` with ``scan_en``
free, it went from -243.1 to -211.7 ps (TNS -303.7 to -189.7 ns), and the
worst endpoint stayed the same flop from start to end::

   0* | ... | -243.084 | -40479.6 | -303673.2 | 4151 | u_tap.data_shift\[10\]$_DFFE_PN0P_/D
   final | ... | -211.706 | -28253.4 | -187552.7 | 3466 | u_tap.data_shift\[10\]$_DFFE_PN0P_/D
   [WARNING RSZ-0062] Unable to repair all setup violations.

The path to that flop runs from a lockup latch on ``mac_clk`` through the
TAP flop's scan multiplexer::

   Startpoint: scan_lockup_2_1913 (negative level-sensitive latch clocked by mac_clk)
   Endpoint: u_tap.data_shift[10]$_DFFE_PN0P_ (rising edge-triggered flip-flop clocked by tck)
   1480000.0 1480000.0   clock tck (rise edge)
   -211.7   slack (VIOLATED)

It is a scan link, which carries data only with ``scan_en`` at 1, that is
in ``shift``, where every clock has the same 10 ns period. In the stage's
view it is timed at the functional periods of ``mac_clk`` (1.176 ns) and
``tck`` (20 ns), whose edges meet at 1,480 ns and leave it no time. No
signed-off mode has the path: ``func`` and ``bist`` hold ``scan_en`` at 0,
and ``shift`` times it at 10 ns with 4.8 ns to spare. The view also showed
three TAP flops at -13 to -17 ps in the path delay group, on the same kind
of link.

``func`` alone on the shift check database (``scan_en`` at 0) read
-156.9 ps with TNS -188.2 ns, at the enables of clock gate copies. With
the earlier placement the same stage had reached -94.5 ps and -15.6 ns in
2 h 20 min (``int_022529d``, ``runs/congestion_4c1e5be.rst``).

2. Change
---------

The setup repair stage and the route stage's setup repairs now time
``func`` as signed off, with ``scan_en`` held at 0, and free ``scan_en``
only for hold repair, which must also see the shift paths. The shift hold
stage and the shift check are unchanged. The setup repair stage and the
shift check were run again with the change on the same shift stage
database (``int_view``, 8 threads, 59 and 3 minutes):

.. list-table:: ``func`` at SS after the shift check
   :header-rows: 1

   * - Run
     - Repair view
     - WNS
     - TNS
     - Worst endpoint
     - Cells
   * - ``int_35283f3``
     - ``scan_en`` free
     - -156.9 ps
     - -188.2 ns
     - ``clock_gate_clone_39/ENA``
     - 160,858
   * - ``int_view``
     - ``func``
     - -164.6 ps
     - -143.2 ns
     - ``queue_count[4]``
     - 160,910

The repair's own table went from -202.8 ps (TNS -302.7 ns, 4,144
endpoints) to -147.7 ps after its first phase and -164.2 ps (TNS
-138.8 ns, 3,086 endpoints) at its end, so its last phase traded worst
slack for total. The TNS falls by a quarter and the worst slack is 7.7 ps
worse. Hold after the shift check is +5.0 ps in the stage's view and
+23.3 ps in ``func`` alone. The worst path, ``u_xlat.look_read`` to
``queue_count[4]``, crosses the block through six fanout and rebuffer
cells of 50 to 80 ps each, so it is set by distance rather than by logic.
Neither run's repair came near the 2 h 20 min run on the earlier
placement, and why this OpenROAD's repair ends after one pass over the
endpoints on this placement was not found.

3. Global route of the shift stage database
-------------------------------------------

A session script ran the route stage's global route (layers M2 to M7,
the stage's reserves, 30 extra iterations) on the shift stage database at
4 threads (``grt_35283f3``). It took 2 h 57 min and 5.8 GB, and ended
with overflow left after the 30th extra iteration::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1282694        822704           64.14%             2 /  0 / 171
   M3             1842996       1235187           67.02%             0 /  0 /  0
   M4             1427156        953408           66.80%             2 /  0 / 240
   M5             1666989        913395           54.79%             1 /  1 /  9
   M6             1359288        827992           60.91%             2 /  0 / 506
   M7             1487808        341800           22.97%             1 /  1 /  7
   Total          9066931       5094486           56.19%             8 /  2 / 933
   [INFO GRT-0018] Total wirelength: 3494408 um

The 80,053 overflow that the same route gives before extra iterations
(``int_0b9f141``) falls to 933, nearly all horizontal, spread over x 80 to
200 um at every height rather than around the translation macros. The
wire is 3,494 mm, against 2,569 mm for RTL ``3d08766`` with no overflow
(``grid_f7686b7``). The extra iterations slowed from about 3 minutes each
at the start to 10 to 15 minutes each after the 20th, so more of them
would not end within a session.

Timed on the route's wires before any repair, in the earlier view with
``scan_en`` free, ``func`` at SS reads -1,449.8 ps (TNS -2,569.9 ns) and
hold -165.2 ps. The route stage repairs slew, setup and hold on these
wires. The stage of ``int_view`` was stopped in the 17th extra iteration
of its global route after 1 h 7 min, because with its repairs after the
route it could not have ended within the run.

The flow's detailed route command was then run on the trial's database at
7 threads, bounded at pass 0, beside the CI command (``drt_35283f3``). Pin
access and preparation took 11 minutes and pass 0 55, with a peak of
33.1 GB::

   [INFO DRT-0199]   Number of violations = 228711.
   Short          0  19564  1377  9812  275  8871  429  3381  145  2540  70  156
   eolKeepOut     0  48541     0 16555    0 21141    0  5448    0  1620   0  177

That is 47% more than the 155,557 that the same pass left on the repaired
global route of RTL ``3d08766`` (``drt_rep3``), with 2,957 mm of wire. The
bounded database was kept for ``make route-more``; no further pass has
run.

4. Where the cells are
----------------------

The block's modules were elaborated with their hierarchy kept and mapped
to Yosys's generic gates (``synth -run :check`` without flattening) for
three RTLs, to see which units grew. The table gives the generic gates and
flops of the largest units. These counts are not the flow's cell counts
(116,597 logic cells for ``4c1e5be``), which come from the flat synthesis
with the kit's cells.

.. list-table:: Generic gates and flops by unit
   :header-rows: 1

   * - Unit
     - ``3d08766``
     - ``64fd080``
     - ``4c1e5be``
   * - Slot table
     - 86,269 / 13,576
     - 87,395 / 13,577
     - 88,531 / 13,835
   * - Queue state
     - 15,845 / 3,577
     - 24,653 / 5,311
     - 33,170 / 5,825
   * - Tag table
     - 9,914 / 1,902
     - 10,526 / 1,912
     - 10,534 / 1,912
   * - Translation
     - 7,978 / 1,558
     - 8,269 / 1,651
     - 8,294 / 1,651
   * - Completion intake
     - 6,723 / 2,709
     - 6,723 / 2,709
     - 6,723 / 2,709
   * - Descriptor output
     - 6,616 / 2,487
     - 6,570 / 2,471
     - 6,556 / 2,471
   * - Whole block
     - 146,310 / 28,474
     - 157,074 / 30,297
     - 166,727 / 31,069

The slot table is about half of the block in every RTL. The mends
doubled the queue state, from 15,845 to 33,170 gates, with the per-QP
delivered counts (a 128-row array of four 6-bit counts, read by two ports)
and the held window doublings, and that is the growth that presses the
slot table south (``runs/congestion_4c1e5be.rst``).
