Functional setup repair after the scan stages
=============================================

The tree stage repairs setup on the worst 5% of endpoints only, and the
scan restitch and the shift hold buffers that follow it load the flops'
outputs again. On the main build of the RTL of ``cf63a2b`` (commit
``8593bcf``) the shift hold database stood at -108.3 ps in ``func`` at SS,
with 1,424 failing endpoints, by the timer of the stages (both corners
loaded, clock wires on M5, wires estimated from placement). The report
script of ``runs/floor_waist.rst`` (SS alone, the platform's clock wire)
gave -131.6 ps on the same database.

1. Change
---------

Two stages now follow shift hold repair, each in a session of its own:

* ``setup_repair.tcl`` (``4_3_setup.odb``) reads ``func.sdc`` with both
  corners, repairs setup on every endpoint with the default move sequence,
  then repairs functional hold with the 5 ps margin of the tree stage, and
  legalizes.
* ``shift_recheck.tcl`` (``4_4_hold.odb``) times ``shift`` alone and
  repairs any hold that the faster cells took from the scan links.

Global route now starts from ``4_4_hold.odb``.

2. Results
----------

The stages ran with the committed scripts (``744f472``) on the shift hold
database of the main build, 8 threads. The table below compares the
database before and after them.

.. list-table:: Shift hold database before and after the two stages
   :header-rows: 1

   * - Figure
     - Before (``4_2_shift``)
     - After (``4_4_hold``)
   * - ``func`` setup at SS, timer of the stages
     - -108.3 ps, TNS -34,538 ps
     - -2.9 ps, TNS -12.2 ps
   * - ``func`` setup at SS, report script
     - -131.6 ps
     - -41.3 ps
   * - ``func`` hold, both corners
     - +5.0 ps
     - +5.1 ps
   * - ``shift`` hold, both corners
     - +4.1 ps
     - +5.0 ps (6 delay cells)
   * - Cells
     - 141,631
     - 141,678

The repair resized 791 cells (304 upsized, 487 to a faster threshold
voltage), inserted 113 buffers and removed 73, in 763 seconds::

   [INFO RSZ-0059] Removed 73 buffers.
   [INFO RSZ-0040] Inserted 113 buffers.
   [INFO RSZ-0051] Resized 791 instances: 304 up, 0 up match, 0 down, 487 VT
   worst slack max -2.90
   tns max -12.16
   worst slack min 5.11

The worst path by the report script is still the one that led before
(``next_head_slot[2]`` to ``promote_valid``), now 90 ps faster in its data
path. What is left is clock skew: the launch flop's clock arrives at
508 ps and the capture flop's at 390 ps, of which the common path takes
back 24 ps. The launch side's leaf buffer (``clock_leaf_buffer_469``)
takes 94.5 ps against 51.6 ps on the capture side::

     12   32.6   32.3   69.1  413.2 ^ clkbuf_leaf_300_core_clk_port_buffer_clk/Y (BUFx16f_ASAP7_75t_L)
      6   11.1   62.9   94.5  507.7 ^ clock_leaf_buffer_469/Y (BUFx3_ASAP7_75t_R)
   ...
     12   17.6   22.6   32.7 1335.7 ^ clkbuf_leaf_102_core_clk_port_buffer_clk/Y (BUFx16f_ASAP7_75t_L)
      7   12.9   70.5   51.6 1387.2 ^ clock_leaf_buffer_130/Y (BUFx3_ASAP7_75t_R)
                              -41.3   slack (VIOLATED)

3. Global route
---------------

Global route of the committed flow on this database ended with no
overflow: ``grt_f1`` (stages of ``744f472``) after 19 extra iterations with
2,449.5 mm of wire in 50 minutes, and ``grt_f2`` (stages of ``903144c``,
which estimate the wires before reading the constraints) after 18 with
2,423.7 mm in 45 minutes. ``grt_f2`` gives -2.9 ps (TNS -12.0 ps) after the
setup stage and +5.0 ps of shift hold after the check, as ``grt_f1``.

A report script outside the flow first timed these databases after
``read_guides`` and ``estimate_parasitics -global_routing``. The tool
answers that with a warning and estimates nothing from the guides::

   [WARNING GRT-0008] The read_guides command does not allow parasitics estimation from the guides file.

Its figures (for ``grt_f2`` in ``func`` -16.6 ps setup and -17.9 ps hold,
in ``shift`` -72.5 ps hold) are therefore not wires from the global route,
and are not used. Timing on global-route wires needs the report, and any
repair, in the session of the global route itself.

A trial of that (``grt_f3``) added a repair to the global route's session:
wires estimated from the global route, the constraints read again,
``repair_design``, setup and hold repair, and an incremental global route.
The global route itself again ended with no overflow, with 2,471.6 mm of
wire in 65 minutes, against 1,540.6 mm of half-perimeter wire after
placement. Timed on those wires, ``func`` misses by far more than on
estimated wires::

   worst slack max -957.22
   tns max -723361.25
   worst slack min -88.23
   tns min -40646.48

This agrees in size with the sign-off timing of the extracted ``route_r2``
(-640.8 ps, ``runs/route_r2.rst``), so the wires of the route, not the
logic, set the timing after routing. The paths behind the figure were not
reported. A count over the guides of ``grt_f2`` gives 2,004.6 mm of guide
(box lengths less one gcell each) against 1,319.9 mm of half-perimeter
over the nets' pin shapes on M1 (ports and macro pins left out), with
279.5 mm of the excess on 2,905 nets
that run more than 50 um beyond their pin box. Among the longest are the
descriptor sideband outputs: ``desc_data[534]`` is driven from x 88 um,
y 110 um, where the logic that also reads it lies, and runs about 450 um
to its pin at x 292.7 um on the south edge, where the pins' bit order puts
it. Fanout trees of up to 16 loads from placement repair take up to three
times their pin box. Beyond that the figure is untraced, and
``repair_design`` had not finished its first pass after 20 minutes when
the trial was stopped, so the change to ``route.tcl`` was not kept.

4. What was not run
-------------------

No detailed route has yet been made from ``4_4_hold.odb``, no timing on
extracted wires, and no repair on wires from the global route. The ``bist`` mode was
not timed on the new database, and the skew between leaf drivers was not
worked on.
