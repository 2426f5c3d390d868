Routed database of the frozen RTL
=================================

The flow of commit ``4e6b249`` was run from an empty build folder on the
frozen RTL (``e8a25d6``) through the clock tree, shift hold repair, global
route and detailed route, to reach the first routed database, its fill,
GDS and sign-off. Stages ran one after another with 8 threads, detailed
route with 10.

1. Repeat of the earlier stages
-------------------------------

``make place`` wrote a placed database identical byte for byte to that of
``place_main_668dcbe`` (MD5 ``2db48177…``), and the tree and shift hold
stages gave the cell counts of the earlier runs at 4 threads (135,473 after
the tree, 145,092 after shift hold with 11,900 hold buffers). The flow
therefore repeats across thread counts up to shift hold. Global route with
10 extra iterations ended as before::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1226243        588110           47.96%             3 /  0 / 306
   M4             1339999        689798           51.48%             3 /  0 / 461
   M6             1003791        486449           48.46%             3 /  0 / 420
   Total          7831984       3383041           43.20%            11 /  4 / 1204
   [INFO GRT-0018] Total wirelength: 2346299 um

2. An open clock pin after the tree
-----------------------------------

The scan restitch stage, tried on this tree database, stopped on a gate
copy without a clock (``runs/stitch_tree_order.rst``). ``clock_gate_clone_1334``
drives four flops of the slot table (``u_slot_table.slot_index[0][1665]``
to ``[1672]``), and its ``CLK`` pin was open. A copy of the tree stage that
reports open gate clock pins after each step showed that the pin is
connected to the port buffer's net before ``clock_tree_synthesis`` and open
straight after it, with no message from the builder::

   PROBE before_cts open ICG clock pins 0, clone_1334 core_clk_port_buffer_clk, at 42919 99359
   PROBE after_cts open ICG clock pins 1, clone_1334 OPEN, at 42919 99359

The tree stage now joins every sink left open to the nearest leaf net of its
own tree, and stops when more than four are open. On the same placed
database at 4 threads (``cts_probe_bc9a60a``)::

   SINK clock_gate_clone_1334/CLK joined to clknet_leaf_136_core_clk_port_buffer_clk, 1.4 um away
   CELLS 135477, tree buffers 480, gate copies 3396, leaf buffers 541, root delays 12, hold buffers 2287

The stage's hold repair then sees the four flops, which take four more
buffers. Setup after the tree stays at -79.6 ps.

3. Detailed route lost to its report
------------------------------------

Detailed route with its iterations bounded at 1 ran for 1 hour 44 minutes
at a peak of 29.7 GB. The 0th iteration left 170,536 violations and the 1st
82,555::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0   2832      0   1781      0    154      0     97      0
   EOL                  0   4103      0   2372      0   2256      0    521      0    104      0     10
   Metal Spacing       33   1867      0   5483      0   1854      0    900      0    206      0     18
   Short                0   6064    387   3956     84   3750     96    639     12    222      0     11
   eolKeepOut           0  17406      0   7679      0  11910      0   2589      0    501      0     31
   Total wire length = 1984772 um.
   Total number of vias = 2376320.
   [INFO ANT-0002] Found 0 net violations.

The stage then stopped in its own wire count, before it wrote the
database::

   Error: detail_route.tcl, 45 expected integer but got "_90d8aa3903560000_p_uint64_t"

``dbWire getLength`` returns an unsigned 64-bit pointer in this OpenROAD's
Tcl binding. The stage now writes the database straight after the router
and leaves the wire length to the router's own report. The final stage
failed in a trial on the unrouted database as well, with ``DPL-0050`` (no
fillers for the RVT implant), because it offered the L fillers alone; it
now offers the fillers of every Vt, and on that trial wrote 800,650
fillers and a GDS in 26 seconds.

4. What was not reached
-----------------------

Neither the routed database of this run nor its sign-off exists. The
violations above are the router's own counts, not those of the sign-off
command.
