Registered slot selects and the skid head
=========================================

On the flow of ``137f1e9`` (fanout trees by gain before global placement,
density 0.60) the netlist of ``2aec0aa`` missed ``core_clk`` by 364 ps
(run ``exp_pre_2aec0aa``). Its failing endpoints were dominated by the
completion skid writing into the slot table (1,374 endpoints from
``u_cpl_rx``) and by registered outputs of other units that select one slot
of 256. Each such path decoded a slot number at the far end of a long wire
and then fanned the decode out across the slot table's area::

   0.0  issue_tail[1]$_DFF_P_/CLK
   308.3  _186087_/Y (OR3x1)         decode of the tail slot
   680.4  gain4675/Y (BUFx24)        fanout to the slots
   985.2  _186695_/Y (XNOR2x2)       tail QP against the fetch QP
  1271.9  _196545_/ENA (ICGx1)       -363.6 ps

``skid_read`` selected both the 512-bit write data and the write slot, so the
slot table's write events hung on a tree shared with 512 data-mux loads.

RTL ``6e842f6`` changes four things. The skid registers its next head
entry's slot, generation, error, fault and page a cycle ahead, and the write
strobe with them, so that ``skid_read`` drives only the data select. The
output reads a slot's QP, index and last flag a stage early, from the slot
number of stage 2, which is exact because those fields change only at
allocation. The tail, claim, finish and release slots reach the slot table as
registered 16-line halves, decoded in the unit that owns the slot number.
The tag table gets its own copy of the promoted record, loaded only when no
cancel is decided, so that synthesis keeps it apart from the broadcast
register. The bench gave 9 of 10 runs with unchanged figures (workload
2.047 cycles per descriptor).

The run used the flow of ``137f1e9`` from a copy of the tree, with
``make place THREADS=4 NUM_CORES=4``. Its lines::

   CELLS logic 106024 all 116989
   OUTLINE die 314.496 x 196.560 um, core 310.176 x 192.240 um, ... utilization 51.0%
   STITCH 28013 flops in 16 chains of 1750 to 1751, 4 passes, 149 lockup latches, 50144 um of stitch wire
   TIMING func  core_clk WNS   -293.7 ps  TNS  -508141.0 ps  failing 5375

The table below compares the two runs on the same flow.

.. list-table:: Placed timing at SS, flow of ``137f1e9``
   :header-rows: 1

   * - Figure
     - ``exp_pre_2aec0aa``
     - ``place_6e842f6``
   * - ``core_clk`` WNS, func and bist (ps)
     - -363.6
     - -293.7
   * - ``core_clk`` TNS, func (ns)
     - -773
     - -508
   * - Failing endpoints, func
     - 5,638
     - 5,375
   * - ``u_cpl_rx`` into the slot table
     - 1,374
     - 77
   * - ``mac_clk`` WNS, func (ps)
     - +352.3
     - +350.4
   * - Logic cells at synthesis
     - 105,464
     - 106,024

The worst paths moved elsewhere. ``desc_ready`` reaches the enables of the
output queue and port register (915 endpoints, -294 ps), the translation
unit's miss registers decide the slot table's detail, waiting and
untranslated flags (1,638 endpoints from ``u_xlat.miss_busy``, -188 ps),
the read size sets the eligible and demand maps (794 endpoints, -252 ps),
the completion walk writes the tag pointers (511 endpoints, -209 ps), and
the tail check still runs from its lines through the 256-way read of the
slot QPs (-283 ps). The synthesized cell count rose by 560, mostly the line
registers and the skid head.

The run came before the placement change of ``25f930e`` (density 0.75,
fanout limit 16), so its figures compare with ``exp_pre_2aec0aa`` only.
Not run: hold, the fast corner, clock trees and routing.
