Whole flow to GDS and a whole sign-off run
==========================================

``make signoff`` was run on a fresh checkout of commit ``38fc3fc`` with an
empty build folder, so that every stage from synthesis to GDS and the whole
sign-off run came from committed files. The detailed route was bounded at
its 7th iteration (``DROUTE_END_ITER=7``), because a route to its end does
not fit one session. The sign-off command ran with ``--record -j 12``
(``SIGNOFF_ARGS``), which wrote ``runs/signoff.csv``.

1. Flow
-------

Every stage up to global route repeated the main build of
``runs/setup_repair.rst`` exactly at the same thread counts, which confirms
that the flow repeats from committed files. The table below gives each
stage's figures and the time that it took on this machine.

.. list-table:: Stages of the run, 8 threads (detailed route 12)
   :header-rows: 1

   * - Stage
     - Figures
     - Time
   * - Synthesis to placement and repair
     - 104,886 logic cells; placed ``func`` -55.8 ps, TNS -10.9 ns; 128,082 cells
     - 9 min
   * - Tree, restitch, shift hold
     - 118 lockup latches; 63,399 um of stitch wire; 141,631 cells
     - 15 min
   * - Setup repair and shift check
     - ``func`` -108.0 to -2.9 ps (TNS -12.0 ps), hold +5.1 ps; shift hold +5.0 ps; 141,677 cells
     - 6 min
   * - Global route
     - 0 overflow after 18 extra iterations; 2,423.7 mm
     - 15 min
   * - Detailed route, iterations 0 to 7
     - 50,546 violations; 2,073.8 mm and 2.45 M vias; peak 30.0 GB
     - 1 h 44 min
   * - Fill, final netlist and GDS
     - 809,692 fillers
     - 1 min

2. Detailed route
-----------------

The router's count fell by about a third in the 1st iteration, rose again
in the 2nd, whose offset differs, and then fell by less each time::

   [INFO DRT-0199]   Number of violations = 197305.
   [INFO DRT-0199]   Number of violations = 129095.
   [INFO DRT-0199]   Number of violations = 134546.
   [INFO DRT-0199]   Number of violations = 79564.
   [INFO DRT-0199]   Number of violations = 64915.
   [INFO DRT-0199]   Number of violations = 58136.
   [INFO DRT-0199]   Number of violations = 53510.
   [INFO DRT-0199]   Number of violations = 50546.

The router's report of the last iteration was summed with
``scripts/route_violations.py`` (34,022 markers in the report, which merges
some of the log's count). The table below gives its markers by place, in
bins of 20 um, north up. No marker lies north of y 160 um.

.. list-table:: Detailed-route markers after the 7th iteration, by place
   :header-rows: 1

   * - y (um)
     - x 0 to 40
     - x 40 to 120
     - x 120 to 180
     - x 180 to 240
     - x 240 to 314
   * - 140 to 160
     - 0
     - 0
     - 4,942
     - 0
     - 0
   * - 120 to 140
     - 0
     - 0
     - 15,436
     - 3
     - 0
   * - 100 to 120
     - 2,326
     - 85
     - 3,887
     - 1
     - 0
   * - 60 to 100
     - 1,469
     - 1,411
     - 1,637
     - 809
     - 0
   * - 0 to 60
     - 1,080
     - 33
     - 77
     - 826
     - 0

Seven in ten of the markers (24,265) lie in one block of 60 by 60 um at
x 120 to 180 and y 100 to 160, between the east end of the queue-state row
and the prefetch buffer. The rest of the die is close to routed. The block
holds 9,132 cells, most of them the slot table's update logic: 2,169
``OA33x2``, 2,079 scan flops, 1,266 buffers (1,068 of them fanout buffers of
the repair), 603 ``AND4``, 569 clock gates and 533 ``OR3``. Its cell density
over 10 um bins is 0.47 to 0.88. A denser block of the slot table's flops at
x 40 to 100 and y 80 to 100, at 0.93 to 0.98, holds few markers. Cell
density alone is therefore not the cause; the wiring of the slot table's
combinational logic in that block is.

3. Sign-off
-----------

The table below gives each check's verdict in the whole run.

.. list-table:: Verdicts of the whole run on ``route_m3`` (1 h 58 min)
   :header-rows: 1

   * - Verdict
     - Checks
   * - PASS
     - lock, design, size, structure, equiv, crossings, placement, grid, macros, corners, exceptions, constrained, sdc
   * - OPEN (listed misses)
     - bench, coverage, mutants, gatesim (the workload's rate), rtl (did not run), routing (3 of 41 items), drc (3 of 18), lvs (774 shorts), slack (48 of 66), electrical (0 of 19)
   * - FAIL
     - power and ir (stopped: the workload misses its rate on the final netlist), clocks (port skew 121.2 ps against 50, clock slew up to 300.2 ps at TT), goals (no bench figure from the failing workload), parasitics and record (their pending rows had nothing under them, and were removed)
   * - N/A
     - frozen, antenna, rebuilt, levels, faults

The run ended ``SIGNOFF FAIL``. The project's netlist checks that
``make signoff`` ran after it on the final netlist passed for every chain's
shift (16 chains of 1,763 to 1,765 flops, 118 lockup latches), the
four-state reset run and the memory test through the TAP (5,500 cycles),
and failed the targets check on the cell count (104,874 logic cells against
50,000) and on the stitch wire, which could not be measured because the
route of net ``_027691_`` is split.

The ``rtl`` check did not run: Yosys was killed by the kernel for want of
memory (exit -9), because the run's checks ran side by side with ``-j 12``
while an experiment's detailed route (section 5) took about 27 GB.

The DRC markers in the sampled windows lie at x 137 to 176 and y 128 to
146, inside the block of section 2. LVS finds 774 shorts, against 4,169 on
``route_r2`` (0th iteration). The worst setup path in ``func`` at SS is
``next_head_slot[7]`` to ``u_slot_table.broadcast_record[2]`` at -921.4 ps,
with 5,865 of 33,746 endpoints failing; the worst hold in ``func`` is -126 ps
(274 endpoints) and in ``shift`` at SS -141 ps (627).

The worst ``func`` setup path at SS is the one that the global route's
wires showed (section 4). Its launch clock arrives at 564.7 ps against
359.9 ps at the capture flop, and the same late leaf clocks the worst port
register of the ``clocks`` check (``return_data[446]``, also 564.7 ps).
The check's lines, cut to the data cells::

   0.5647 ^ next_head_slot[7]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
   0.6471 v next_head_slot[7]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   0.9791 ^ fanout33670/Y (BUFx4_ASAP7_75t_SL)      fanout 9, 104.3 fF
   1.4729 ^ fanout33669/Y (BUFx3_ASAP7_75t_SL)      fanout 16, 34.0 fF
   1.6196 ^ _124520_/Y (OR2x2_ASAP7_75t_SL)         fanout 5, 68.4 fF
   1.8944 ^ _124522_/Y (OA22x2_ASAP7_75t_R)
   2.1870 ^ _124658_/Y (AND4x2_ASAP7_75t_SL)
   2.2530 v u_slot_table.broadcast_record[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)
   1.3599 ^ u_slot_table.broadcast_record[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The worst hold paths in ``func`` and ``shift`` end on the slot table's
link and index registers (``u_slot_table.quarter_next[10]`` to
``u_slot_table.slot_link[0][602]``, -126.3 ps at SS, -138.6 ps at FF;
``u_slot_table.slot_index[0][2019]`` to ``slot_index[0][1891]/SI`` in
``shift``, -141.3 ps at SS). The ``bist`` mode misses as ``func`` does,
with the same worst path. Every mode's reports are written by the check
under ``timing/MODE/CORNER``; the figures here are its own.

The ``rtl`` check was not run again alone in this session, so its figures
on ``route_r2`` stand.

4. Timing on wires from the global route
----------------------------------------

A report in the global route's own session (SS alone, the committed
``route.tcl`` settings, 4 threads) put ``func`` at -698.4 ps, TNS -614 ns,
and hold at -108.7 ps, against -41.1 ps on wires estimated from placement
by the same session. The worst path runs from ``next_head_slot[7]`` through
``fanout33670``, a ``BUFx4`` whose net of 9 pins has a half perimeter of
153 um and a global route of about 500 um through M3 to M6 around the
prefetch buffer's macros (86.4 fF, 327 ps of wire delay, 982 ps of slew at
its far end). Its clock arrives at 545.2 ps against 347.1 ps at the
capture flop, so 198 ps of the slack is skew between leaves.

A trial of the stock repair after global route in the same session
(``grt_r1``, both corners, not committed) took ``func`` from -817.0 ps to
-505.4 ps with ``repair_design`` (18 min), to -271.2 ps with
``repair_timing -setup`` (20 min, 3,229 endpoints left) and back to
-386.9 ps after hold repair (20 min), with hold at -2.6 ps and 145,605 cells.
The repair alone does not close the wires, so the cause is left to the
placement of section 5.

5. Lower placement density
--------------------------

A copy of the flow with global placement at a target density of 0.65 in
place of 0.75 (``dens_p1``, not committed) ran through global route and the
0th detailed-route iteration. The table below compares it with this run.

.. list-table:: Target density 0.75 (this run) against 0.65
   :header-rows: 1

   * - Figure
     - 0.75
     - 0.65
   * - Placed ``func`` at SS
     - -55.8 ps
     - -96.2 ps
   * - After the setup repair stage
     - -2.9 ps (TNS -12.0 ps)
     - -28.7 ps (TNS -2.3 ns)
   * - Cells after the scan stages
     - 141,677
     - 143,428
   * - Global route
     - 0 overflow, 2,423.7 mm
     - 0 overflow, 2,561.1 mm
   * - Detailed route, 0th iteration
     - 197,305
     - 147,890

The lower density leaves a quarter fewer violations after the 0th
iteration for 26 ps of setup on estimated wires. Its 1st iteration did not
run, because its route was stopped at the start of that iteration to keep
memory for the sign-off run. Where its markers lie was therefore not seen.

6. Not run
----------

The route was bounded, so no detailed route has yet reached its end. The
scan stitch wire check needs a route without split nets. No ECO was run.
The density trial was judged at its 0th iteration only.
