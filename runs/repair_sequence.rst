Setup repair at full size
=========================

The placed netlist of the first full-size placement (RTL at ``fba9484``,
158,668 cells after ``repair_design``) starts setup repair at SS with
13,812 failing ``core_clk`` endpoints::

   [INFO RSZ-0094] Found 13812 endpoints with setup violations.
   [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -2626.340 | -6739666.0 | -11016574.0 |  13812 | u_slot_table.slot_status...

With the default move sequence, ``repair_timing`` printed no second line in
40 minutes, with every endpoint and again with the worst 5%. Its first
endpoint lies behind about 40 buffers of long wire and a 14,000-load reset,
where each buffering move retimes a large part of the netlist.

The same database repaired with sizing and pin swaps alone moved at about
100 moves a minute::

   [INFO RSZ-0100] Repair move sequence: SizeUpMove SwapPinsMove
   RT_DONE 350 s
   worst slack max -2125.46
   tns max -9762250.00

``repair.tcl`` therefore runs ``repair_timing -sequence vt_swap,sizeup,swap
-repair_tns 5 -skip_last_gasp``.

.. list-table:: Setup repair on the placed netlist, func, ``core_clk`` at SS
   :header-rows: 1

   * - Repair
     - WNS (ps)
     - TNS (ns)
     - Run time
   * - None (``repair_design`` only)
     - -2,622
     - -11,083
     - 0
   * - Default sequence, 100% and 5% of endpoints
     - not reached
     - not reached
     - over 40 min, stopped
   * - Sizing and pin swaps, 5% of endpoints
     - -2,125
     - -9,762
     - 6 min

Sizing recovers 0.5 ns of the 2.6 ns. The rest needs the RTL changes listed
in the placement record. Buffering moves should come back once the worst
paths are short enough that a move touches few loads.
