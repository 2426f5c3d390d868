Pass-through bands
==================

The floorplan puts the first pass-through stage in a band 10 um wide along
the west edge and the second stage along the east edge, so that the 577-bit
bus crosses the block once. The first placements kept both stages on the
east side. The floorplan made each band an inclusive region and added the
cells to it, and the global placer does not keep region members inside the
region. A picture of the placement of ``8175ff0`` showed all 593
``u_passthru`` cells between 266 and 305 um from the west edge.

A fence was tried next: an exclusive region with a group of the band's
cells. Global placement then diverged in the main region::

   290 |   0.5500 |  1.581507e+06 |  +22.73% |  9.07e-08 |
   290 |   0.2125 |  1.581507e+06 |  +22.73% |  2.76e-06 |  (passthru_second)
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

``place.tcl`` now places every cell of a band before global placement, in
the row nearest the pin that it serves (a data flop at its own bit, a clock
gate at the middle of its 72-bit group), and fixes it. The placement took
2.8 minutes longer. The run used the floorplan database of the flow at RTL
``c891b54`` (105,672 logic cells), with placement, stitch, repair and the
timing reports rerun in ``build/lead_band``.

The table below compares the run with the same netlist placed with the
regions ignored.

.. list-table:: Placement with the bands ignored and with the bands placed
   :header-rows: 1

   * - Figure
     - Bands ignored
     - Bands placed
   * - ``core_clk`` WNS in func, SS (ps)
     - -728.7
     - -581.4
   * - ``core_clk`` TNS in func (ns)
     - -1,875
     - -1,434
   * - ``mac_clk`` WNS in func (ps)
     - +79.8
     - +329.5
   * - First-stage cells within 20 um of the west edge
     - 0 of 593
     - 585 of 585
   * - Lockup latches
     - 69
     - 137
   * - Stitch wire (mm)
     - 47.5
     - 48.2

The lockup latches doubled, because every horizontal chain strip now meets
``mac_clk`` flops at both edges. The worst ``core_clk`` path is unchanged in
kind: ``u_cpl_rx.skid_read`` to ``u_slot_table.slot_untranslated`` at
-581 ps, with 1,276 failing endpoints from ``u_cpl_rx`` into the slot table.
Hold, the fast corner and the clock tree were not run.
