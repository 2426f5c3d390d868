First routed database and GDS
=============================

The run ``route_r2`` gave the first routed database of Darter-WQF, its
final netlist with fillers and its GDS, from the frozen RTL (``e8a25d6``).
It continues the runs of ``runs/stitch_tree_order.rst``: the tree database
of ``4e6b249`` with the open clock pin of ``clock_gate_clone_1334`` joined
(as the tree stage of ``bc9a60a`` now does), the chains restitched in tree
order, shift hold repair and global route (``grt_h1``, 1,159 overflow).
Detailed route (``detail_route.tcl`` of ``91f42cb``) ran with 14 threads and
its iterations bounded at 0, since the earlier route of the same flow had
been lost (``runs/route_4e6b249.rst``) and the time left allowed no more.
The final stage (``final.tcl`` of ``ce7b0f5``) and the GDS were run by hand
with the commands of ``make final``.

1. Detailed route
-----------------

Pin access, track assignment and the 0th iteration took 51 minutes at a
peak of 29.0 GB::

   [INFO DRT-0199]   Number of violations = 168901.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0      0   4006      0   1940      0    318      0     95      0
   EOL                  0      0   9125      0   4181      0   2927      0    409      0     43      0     11
   Metal Spacing       34      0   4535      0   8024      0   2800      0    939      0    162      0     17
   Recheck             21      0   8276      0   7669      0   3452      0   1254      0    379      0     50
   Short                0      1  15879   1032   7643    224   5542    208   1328     93    887     30     54
   eolKeepOut           0      0  41592      0  13416      0  15527      0   2301      0    225      0     33
   Total wire length = 1987240 um.
   Total number of vias = 2341548.
   [INFO ANT-0002] Found 0 net violations.
   Design area 33650 um^2 56% utilization.

The counts match the 0th iteration of the route without the restitch
(170,536), so the restitch changes the router's load little, as global route
had shown. The 1st iteration of that route halved them (82,555).

2. Fill, netlist and GDS
------------------------

The final stage placed 817,332 fillers of the three Vts in 46 seconds
(957,672 instances in all) and wrote the database, DEF and netlist. The GDS
was streamed from the DEF in 50 seconds, with the fakeram macros as empty
cells of their LEF name. ``runs/routed.png`` shows the signal metals.

3. The project's checks on the final netlist
--------------------------------------------

``make -f tests/netlist/netlist.mk netlist-checks`` on the final database
gave the following. Scan shift passed on all 16 chains, the four-state
reset run left no control output unknown, and the memory test through the
TAP passed in 5,500 cycles::

   SCAN_SHIFT PASS
   RESET_X PASS
   MBIST_STATUS 00000000000001 after 14 polls, read 5500 core cycles after the start
   MBIST PASS

The target checks failed on two of eleven items::

   PASS aspect ratio 1.613 (core), 1.600 (die), 1.6 +-0.02, long side west to east, 314.5 x 196.6 um die
   PASS utilization at the floorplan 51.00%, 52 +-1, 2_3_scan.odb
   PASS SLVT 11687 of 132751 cells, 8.8%, 25% at most
   FAIL synthesized netlist 115585 cells, 104830 without buffers and ties, planned 50000 (45000 to 55000), 12 macros
   PASS 128 changes of clock tree, 128 lockup latches
   FAIL stitch wirelength: could not complete: the route of net _015863_ is split

The stitch check follows each routed net from its driver, and a route
stopped at its 0th iteration leaves some nets in pieces, so it fails rather
than give a figure.

4. Sign-off
-----------

The command was run on this database in groups, each with its own output
folder, so that the groups ran side by side in the time left
(``signoff run signoff/darter_wqf.toml -D flow=... --only ...``). No whole
run was made, and ``rtl``, ``gatesim`` and ``mutants`` were not run.

The table below gives each check's result as the command printed it, or
the state it had reached when the records were written. Timing runs one
mode and corner at a time, and four of its nine sessions had ended.

.. list-table:: Sign-off groups on ``route_r2``
   :header-rows: 1

   * - Check
     - Result
   * - ``size``, ``structure``, ``equiv``, ``crossings``
     - PASS (2, 7, 6 and 12 items), equivalence compared with ``scan_en`` and ``scan_mode`` at 0
   * - ``placement``, ``grid``, ``macros``
     - PASS (4, 7 and 11 items)
   * - ``antenna``
     - N/A, the kit has no antenna rules
   * - ``lvs``
     - FAIL, 6 of 7 items: 4,169 shorts, among them VDD to VSS
   * - ``routing``, ``power``, ``ir``
     - not ended; the routing check was still working through its tiles
   * - ``drc``
     - FAIL, 3 of 25 items: 22 rules broken on the 128 windows of 640 that the deck ran, most of them around (83, 128) um in the crowded column
   * - ``corners`` to ``exceptions``
     - not ended after func at SS, bist at TT and FF, and shift at SS. Bist at FF missed hold on 320 endpoints (worst -116.3 ps) and setup on 2 (worst -46.8 ps), shift at SS met setup (+605.6 ps) and missed hold on 139 endpoints (worst -104.6 ps), bist at TT missed setup on 13 (worst -241.4 ps) and hold on 94 (worst -111.9 ps), and func at SS had 4,451 failing setup endpoints (worst -640.8 ps) and 31 failing hold endpoints (worst -104.6 ps) on the extracted route, with about 6,900 pins over their slew limit (worst 1,118 ps against 320) and 19 over their capacitance limit

The LVS failure names the shorts that a route stopped at its 0th iteration
leaves::

   FAIL  lvs          6 of 7 items passed, 775 s
           fail shorts: 4169 shorts: VDD to VSS to _000001_ to _000012_, clknet_leaf_27_core_clk_port_buffer_clk to desc_data[539], ...

The worst setup path of func at SS runs from a release register through a
fanout buffer whose output slews at 429 ps, because its net is long and
detoured on this route. Its excerpt::

   0.4265 ^ release_high[13]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   0.6286 ^ release_high[13]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)   slew 0.4295
   0.8872 ^ fanout36259/Y (BUFx2_ASAP7_75t_L)                    fanout 10, 51.0 fF
   1.1893 ^ fanout36257/Y (BUFx2_ASAP7_75t_L)                    fanout 16
   1.5379 ^ wire33745/Y (BUFx16f_ASAP7_75t_R)
   2.0043 ^ u_slot_table.tail_early$_DFF_P_/D                    data arrival
   1.3636   data required time
  -0.6408   slack (VIOLATED)

The worst hold path ends on ``u_host_rx.fifo_enable[2]``, whose gate copy
(``clock_gate_clone_2796``) drives 26 fF at a 147 ps slew on this route, so
its clock arrives 250 ps after the launch clock.

The DRC markers gather where global route overflows, with 2,286 of M4.S.2,
1,507 of M4.AUX.3 and 1,252 of M4.S.1 first. Two rules lie apart from the
routing: M4.W.3 at the west edge (x 0) and M5.W.3 and M7.AUX.3 along the
north edge (y 196), where the pins are. They were not traced, and must be
looked at on the pin shapes, since a clean route will not remove them::

   FAIL  drc          3 of 25 items passed, 1684 s
           fail rule/M4.AUX.3: 1507 of 'M4 may not bend' at (83.41, 128.52) in darter_wqf, ...
           fail rule/M4.W.3: 28 of 'M4 vertical width may not be an even integer multiple of its minimum width' at (0.00, 122.84) in darter_wqf, ...
           fail rule/M5.W.3: 154 of 'M5 horizontal width may not be an even integer multiple of its minimum width' at (201.71, 196.56) in darter_wqf, ...
           note: the deck ran on 128 of the die's 640 windows; --seed draws others
           note: 109381 markers lie in 19 rules that stock blocks break too, and are not judged

5. What follows
---------------

Timing read on a route stopped at its 0th iteration is dominated by its
detours and shorts, so it is a record of this route and not of the design.
The next route needs global route without overflow first: the column from
80 to 120 um stays whether the shift hold buffers are there or not, so the
channels of the queue-state and cache macro pairs and the cell cover of the
slot table's band must change.

6. Later checks on the same database
------------------------------------

The gate simulation and the RTL comparison were run on this database in a
later session, each with its own output folder, from a checkout whose RTL
is that of the freeze. The gate simulation first failed every run from all
ones at 1.5 ns, on the power-up value of ``host_rd_valid``, which the bench
judged as a transfer. With the bench's power-up window (the interface
specification, section 10.1) it gave::

   OPEN  gatesim      18 of 20 items passed, 661 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 2.036 cycles per descriptor ...
           fail final/test=workload: fails from seed1, seed2, seed3, ones: BENCH FAIL 2.036 cycles per descriptor ...

Its figure depends on the start state, which ``runs/rtl_freeze.rst``
traces to the slot table's free-slot search. The RTL comparison took 54
minutes at 37.5 GB and left points unmatched, which is not yet traced::

   OPEN  rtl          3 of 6 items passed, 3226 s
           fail outputs: 7 of 1233 outputs differ from the RTL: desc_data[521], desc_data[522], ...
           fail registers: 2976 of 27585 registers' next states differ from the RTL: claim_high[2], ...
           fail macros: 1014 of 1156 macro inputs differ from the RTL: u_xlat.g_way[3].u_way.u_macro/addr_in[0], ...
           note: 1510 registers of the RTL have no partner: u_slot_table.slot_index[128][14], ...
           note: 1252 registers of the final netlist have no partner: _196601_, _197084_, ...

The list of points that the check writes names each of them as unmatched,
not as a counterexample.
