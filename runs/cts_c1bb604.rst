Clock trees with isolated macro taps
====================================

The stages of commit ``c1bb604`` (``cts.tcl`` as in ``f34ce34``, then
``shift_hold.tcl``) were run on the same placed database as
``runs/cts_fc9b7ac.rst`` (main ``4c655b8``, RTL ``e8a25d6``, ``core_clk`` at
-41.5 ps after placement) with 4 threads: 27 minutes for the tree and the
functional repair, 15 for shift hold. ``report_stage.tcl`` then read the
database one mode and one corner a session. The run followed two causes
that the previous record traced.

Changes
-------

The macro branches now tap the tree through a ``BUFx4`` placed at the tap's
driver, so that their wire no longer loads the tree. Below the queue-state
tap that wire had put two leaves 88 ps apart at SS, and the path between
them failed by 138 ps. With the extra buffer the taps sit one level higher::

   CLOCK u_prefetch_buf macros on clknet_1_1_0_core_clk_port_buffer_clk, 5 levels above the leaves: 36.9 ps early at FF, 62.8 ps at SS
   CLOCK u_qstate macros on clknet_1_0_0_core_clk_port_buffer_clk, 5 levels above the leaves: 16.7 ps early at FF, 29.7 ps at SS
   CLOCK u_xlat macros on clknet_1_1_0_core_clk_port_buffer_clk, 5 levels above the leaves: 31.0 ps early at FF, 53.8 ps at SS
   CLOCK placed core_clk  26974 registers, SS 348.0 to 449.5 (mean 407.5), FF 188.4 to 254.3 (mean 222.9) ps
   CELLS 135473, tree buffers 480, gate copies 3396, leaf buffers 541, root delays 12, hold buffers 2283
   CELLS 145092, hold buffers 11900

The registers in these lines include the twelve macros, which are the
early end at SS. The two top levels of the tree are 46 ps apart at FF, so
the queue-state branch came to 16.7 ps, where the next level up was more
than 63 ps early. Hold repair made up the rest at its inputs, and every
macro input meets hold at FF with at least 12.7 ps.

``scan_mode`` gets a ``BUFx16f`` at its pin, and its case analysis is lifted
while ``repair_design`` runs in the shift session. The scan_out gates, at
586 ps of slew behind the SDC's ``BUFx2``, are now within the 320 ps limit.

Results
-------

The table below gives each mode and corner, one a session, with the
failing endpoints in parentheses. ``mac_clk`` and ``tck`` meet setup and
hold in every session. One ``tck`` latch path borrows to exactly 0.0 ps and
is counted as failing by the report.

.. list-table:: Worst slack after the stages, one corner a session (ps)
   :header-rows: 1

   * - Mode and corner
     - ``core_clk`` setup
     - ``core_clk`` hold
     - ``mac_clk`` setup and hold
     - ``tck`` hold
   * - func, SS
     - -81.7 (1,338)
     - +20.1
     - +68.0 and +26.5
     - +38.6
   * - func, FF
     - +162.1
     - +2.7
     - +306.2 and +5.1
     - +14.7
   * - bist, SS
     - -81.7 (1,284)
     - +20.1
     - +68.0 and +26.5
     - +38.6
   * - bist, FF
     - +162.1
     - +2.7
     - +306.2 and +5.1
     - +14.7
   * - shift, SS
     - met
     - +8.2
     - met and +25.9
     - +5.5
   * - shift, FF
     - met
     - +2.7
     - met and +5.1
     - +12.5

The next table sets the run against placement and the previous run.

.. list-table:: ``core_clk`` and the repairs, against placement and ``fc9b7ac``
   :header-rows: 1

   * - Figure
     - Placement
     - ``fc9b7ac``
     - ``c1bb604``
   * - Setup at SS, func
     - -41.5 ps (719)
     - -138.0 ps (1,648)
     - -81.7 ps (1,338)
   * - TNS at SS, func
     - -8.6 ns
     - -41.5 ns
     - -27.8 ns
   * - Hold at FF, func
     - not timed
     - -2.0 ps (31)
     - +2.7 ps
   * - Hold at FF, shift
     - not timed
     - -2.0 ps (32)
     - +2.7 ps
   * - Hold buffers, functional and shift
     - none
     - 2,429 and 9,607
     - 2,283 and 9,617
   * - Pins over the slew limit at SS
     - not reported
     - 17
     - 12
   * - Cells
     - 127,355
     - 145,226
     - 145,092

Clock-pin slew at TT is at most 53.1 ps on all 28,367 register clock pins,
against 60 ps at sign-off. At TT the flops of ``core_clk`` arrive at 279.0 to
349.5 ps (mean 310.0), those of ``mac_clk`` at a mean of 307.0 ps and those
of ``tck`` at 294.9 ps.

The hold buffers by distance from the west edge are listed below; the
column from 80 to 160 um, where global route overflowed in the first
trial, holds 2,798 of them.

.. list-table:: Hold buffers by 40 um column
   :header-rows: 1

   * - 0 to 40
     - 40 to 80
     - 80 to 120
     - 120 to 160
     - 160 to 200
     - 200 to 240
     - 240 to 280
     - 280 to 320
   * - 3,591
     - 2,036
     - 1,502
     - 1,296
     - 670
     - 1,215
     - 1,418
     - 172

What is left
------------

Setup at SS is 40 ps worse than after placement. A search of its own found
1,339 endpoints at or below 0 ps in ``func`` at SS: 1,173 flop inputs, 111
enables of gate copies, 54 macro inputs and one lockup latch. The worst path runs between two leaf
buffers whose clocks differ by 62 ps at SS (``next_head_slot[5]`` at
396.8 ps to ``promote_valid`` at 334.7 ps). The macro inputs lose the
branch offset at SS: the worst is the queue-state ``ce_in`` at -62.2 ps,
then translation-cache addresses at -61.7 ps.

The shift hold buffers are 81% of all hold buffers, nearly all on scan
links between flops under different branches of the tree (see
``runs/cts_fc9b7ac.rst``). Shift hold repair can also place its delay cell
ahead of a functional fanout, where functional setup pays for it. Both
follow from stitching the chains before the tree exists.

Twelve pins stay over the 320 ps slew limit at SS, at most 351.4 ps on
``_148234_/Y``, where ``repair_design`` inserted one buffer and left the
rest. Their cause was not traced.

Not run or not checked
----------------------

* Placement parasitics with the clock wire on M5, and the SRAMs'
  typical-only Liberty (estimates). No route, extraction or sign-off run
  was made on this database.
* The hold margin of 5 ps was not varied.
* The stitch wire after the shift hold buffers was not measured.
