Slot-table reads a cycle ahead and the translation result
=========================================================

The placement of ``25f930e`` (density 0.75, fanout limit 16) gave
``core_clk`` -168.0 ps on the netlist of ``2aec0aa`` (run
``exp_dens_2aec0aa``). The RTL of ``6e842f6`` and ``3737ebc`` was placed with
that flow, each from a copy of the tree, with ``make place THREADS=4
NUM_CORES=4``. The changes of ``3737ebc`` are listed in section 5.6 of the
specification. Each keeps the behaviour at the ports cycle for cycle. The
bench gave 9 of 10 runs with unchanged figures (workload 2.047 cycles per
descriptor), and the stress bench gave the same descriptors, reads, table
reads, cancels, rereads and cycles (61,490) as ``2aec0aa``. Only its share
of cycles with ready heads moved, from 0.57 to 0.63, because
``ready_head`` is now taken before the claimed slot is masked.

The run of ``3737ebc`` gave::

   CELLS logic 107377 all 118565
   OUTLINE die 314.496 x 196.560 um, core 310.176 x 192.240 um, ... utilization 51.3%
   STITCH 28142 flops in 16 chains of 1758 to 1760, 4 passes, 128 lockup latches, 48304 um of stitch wire
   TIMING func  core_clk WNS   -110.3 ps  TNS  -104379.5 ps  failing 2878

The table below compares it with the baseline and with an earlier state of
the same changes (``place_3737ebc_part``), which copied a fill's page and
frame from the register selected by ``back`` as the fill started.

.. list-table:: Placed timing at SS, flow of ``25f930e``
   :header-rows: 1

   * - Figure
     - ``exp_dens_2aec0aa``
     - ``place_3737ebc_part``
     - ``place_3737ebc``
   * - ``core_clk`` WNS, func and bist (ps)
     - -168.0
     - -201.7
     - -110.3
   * - ``core_clk`` TNS, func (ns)
     - -346
     - -509
     - -104
   * - Failing endpoints, func
     - 4,600
     - 4,773
     - 2,878
   * - Failing endpoints from ``u_xlat.miss_busy``
     - 1,022
     - 2,473
     - 919
   * - ``mac_clk`` WNS, func (ps)
     - +331.5
     - +335.4
     - +335.4
   * - Logic cells at synthesis
     - 105,464
     - 106,938
     - 107,377

The earlier state fixed the groups it aimed at (the skid, the walk into the
tag pointers, the read size into the eligible map, the cancel victim and the
output's slot fields), yet lost more on the translation result. The fill copy
hung 71 register loads on ``back``, which also chooses the register that
leaves, and the path from the miss registers through the merge to the slot
table's flags grew by about 55 ps. ``3737ebc`` copies the fields from
``fill_miss`` a cycle later, writes the leaving registers out for each
register, and takes the tag table's readiness instead of the round trip of
the grant.

The worst path left runs from the completion tag through the tag table's
pointer read into the miss registers' frames (280 endpoints, -110 ps)::

     97.3 v beat_tag[4]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    399.3 v _136422_/Y (OR4x2_ASAP7_75t_SL)        tag decode
    651.0 v _143889_/Y (AO21x2_ASAP7_75t_SL)       pointer read
   1030.2 ^ u_xlat.miss_frame[3][31]$_DFFE_PP_/D   -110.3 ps

The other groups are the translation result into the slot table (919
endpoints from ``u_xlat.miss_busy``, -99 ps), the free-queue refill (251,
-88 ps), the synchronous reset (152, -86 ps) and the memory test's select
into the macros' write data (310, -76 ps).

The floorplan check failed on this database, 3 of 74 items, on chain 2::

   FAIL chain 2: 8 flops: {no scan load on scan_lockup_2_8_q}

The lockup latch drives pin A1 of ``u_tap.data_shift[0]``'s scan multiplexer,
where the check looks for the scan input on A2. The multiplexer is an AO22,
and setup repair's pin swap exchanges A1 and A2, which is the same function.
The chain is intact, but the check does not follow the swap. The run of
``6e842f6`` on the flow of ``137f1e9`` passed 74 of 74.

Not run: hold, the fast corner, clock trees and routing.
