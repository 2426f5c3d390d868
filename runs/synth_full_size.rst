First synthesis at full size
============================

The first synthesis of the complete RTL (``TAG_ENTRIES`` = 128, RTL at
``fba9484``) ran through ``make synth`` with the ABC speed script, the
LVT, RVT and SLVT libraries at the slow corner, inferred clock gates and
``DFFHQx4`` kept out. A second run differed only in ``ABC_AREA = 1``.

Yosys reported, for the speed script::

   Took 1680 seconds: abc -script /opt/orfs/flow/scripts/abc_speed.script ...
   Elapsed time: 32:46.67
   logic_cells 132984
   all_cells   145979

and for the area script::

   Took 1082 seconds: abc -script /opt/orfs/flow/scripts/abc_area.script ...
   logic_cells 135322
   all_cells   146668

Both netlists were timed in the functional mode at SS, without wires, so
that only the mapping differs.

.. list-table:: Synthesis with each ABC script
   :header-rows: 1

   * - Figure
     - Speed script
     - Area script
   * - Logic cells (no buffers, no ties)
     - 132,984
     - 135,322
   * - All cells
     - 145,979
     - 146,668
   * - Area with macros (um2)
     - 30,056
     - 29,933
   * - SLVT cells
     - 16,762 (11.5%)
     - 10,809 (7.4%)
   * - Flops (``DFFHQNx1``)
     - 27,357
     - 27,357
   * - ``core_clk`` WNS, no wires (ps)
     - -505
     - -1,824
   * - ABC run time (s)
     - 1,680
     - 1,082

The speed script stays. The area script saves ten minutes and maps
the slot table's state update 1.3 ns slower, which placement can't recover.

The netlist holds 2.7 times the planned 50,000 cells. Of its 27,450 flops,
14,265 are in ``u_slot_table``, 2,530 in ``u_tag_table``, 2,086 in
``u_cpl_rx`` and 3,351 are port registers at the top. The outline follows
the netlist (51.8% at 317 x 197 um of core), so the floorplan absorbs the
size, but the cell count is the RTL's to bring down. ABC time grows with it
and made synthesis the longest stage of the flow.

Not checked here: timing with wires and buffering, which the placement run
gives.
