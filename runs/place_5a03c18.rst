Table-read return without the tag table
=======================================

After ``3737ebc`` the worst path ran from the completion tag through the tag
table's pointer read into the frames of the miss registers (run
``place_3737ebc``, -110.3 ps). A table read's tag pointer held only the miss
register and the entry's place in the line, so that the translation unit
could take the beat. RTL ``5a03c18`` compares every completion beat with the
tags of the miss registers whose table read is out, and takes the entry's
place from the matching register's page. The interface allows this, because
the host returns exactly one beat for a table read and a tag is not issued
again before that beat. The tag table no longer writes the pointer of a
table read, and the completion intake no longer carries the register and
word, so the netlist lost about 2,400 cells. The same commit registers the
intake queue's head QP and kind a cycle ahead, selects the skid data with a
one-hot read pointer and registers the lookup strobe with the skid head.

The bench gave 9 of 10 runs with unchanged figures (workload 2.047 cycles per
descriptor), and the stress bench gave the same counts as ``3737ebc``. The
run used the flow of ``25f930e`` from a copy of the tree, with ``make place
THREADS=4 NUM_CORES=4``::

   CELLS logic 105015 all 116392
   OUTLINE die 314.496 x 196.560 um, core 310.176 x 192.240 um, ... utilization 51.1%
   STITCH 28157 flops in 16 chains of 1759 to 1760, 4 passes, 131 lockup latches, 48141 um of stitch wire
   TIMING func  core_clk WNS    -45.0 ps  TNS    -2014.3 ps  failing 170
   TIMING bist  core_clk WNS    -45.0 ps  TNS    -1777.5 ps  failing 151

The table below compares it with the previous run and the baseline.

.. list-table:: Placed timing at SS, flow of ``25f930e``
   :header-rows: 1

   * - Figure
     - ``exp_dens_2aec0aa``
     - ``place_3737ebc``
     - ``place_5a03c18``
   * - ``core_clk`` WNS, func and bist (ps)
     - -168.0
     - -110.3
     - -45.0
   * - ``core_clk`` TNS, func (ns)
     - -346
     - -104
     - -2.0
   * - Failing endpoints, func
     - 4,600
     - 2,878
     - 170
   * - ``mac_clk`` WNS, func (ps)
     - +331.5
     - +335.4
     - +345.2
   * - Shift, worst clock (ps)
     - not run
     - +4,715
     - +4,676
   * - Logic cells at synthesis
     - 105,464
     - 107,377
     - 105,015
   * - Floorplan check
     - not run
     - 71 of 74
     - 74 of 74

``core_clk`` is within the trial bound of -50 ps in ``func`` and ``bist``, and
``mac_clk`` and shift are met. The worst path is the output's tag check, from
the way register of stage 3 through the cache's read data and the tag compare
into the output queue's valid bits (-45.0 ps). The other failing endpoints
are the queue-state apply stage (-35 ps), the delivered count's row read from
``delivered_qp`` (-34 ps), the claim into the output stages (-33 ps) and the
reread hold in the translation unit (-31 ps), none with more than 31
endpoints. Utilization at the floorplan is 51.07%, inside its bound of 52
plus or minus 1 by 0.07 point.

One further change was placed on the same flow (run
``place_5a03c18_issue``, not kept): the tag table held a read's first slot a
cycle before writing its pointer, as it does for the walk, which takes the
slot table's free-queue read off the 64 pointers. It passed the bench with
the same figures and saved 420 cells, yet placed at -113.5 ps, TNS -95.6 ns
and 2,315 failing endpoints, with the translation unit's table-read address
(``table_line``, -113.5 ps) and its result into the slot table (678
endpoints) worst again. A change that small moves the placed worst slack by
about 70 ps, so a figure within 50 ps of the bound should be read with that
spread in mind. The change was taken back out of the tree.

Not run: hold, the fast corner, clock trees and routing.
