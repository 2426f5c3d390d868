Layout of the mended RTL and repair on the global route's wires
================================================================

The flow of RTL ``476b8ff`` ran from an empty synthesis through the stage
before the global route (``int_476b8ff``, 8 threads), and the route stage's
new repair was tried first on the shift check database of ``grid_f7686b7``
(``grt_rep3``, 6 threads). Both ran side by side. All timing figures are
``func`` at SS unless a corner is named, on wires estimated from placement
up to the hold stage and on the global route's wires after it.

1. Paths of the delivered counts
--------------------------------

The per-QP delivered counts of the queue state put a 128-way row decode and
multiplexer in one cycle with the DI arithmetic and with the increment. The
tree stage's database of ``int_0f48794`` gave::

   u_qstate.data_exact[14]$_DFFE_PP_/D   1337.0 1533.2 -196.3 (VIOLATED)
   u_qstate.pending_row[11]$_SDFF_PN0_/D 1323.4 1506.3 -182.9 (VIOLATED)

Of the 1,011 ps from ``stage_read.qp`` to ``data_exact``, about 345 ps
were the fanout and decode of the QP's row bits, 330 ps the AND-OR tree
and 335 ps the subtraction, compare and second subtraction. The increment
path had the same decode behind the output's ``delivered_qp`` register,
which lies across the die. ``476b8ff`` registers both row selects one-hot
(the read stage's from the chosen operation, the delivery's at the unit's
edge) with their match against the row waiting to be written, and selects
the upper part of DI between FI and FI - 64 instead of subtracting. A
delivery is now counted a cycle later, which the interface allows. The
bench gave the same verdicts (11 of 12, workload 2.018 against 2.021).

The table below gives the worst slack of each group in ``func`` alone
after the setup repair stage.

.. list-table:: Queue-state endpoints after the setup repair stage
   :header-rows: 1

   * - Endpoints
     - ``int_0f48794``
     - ``int_476b8ff``
   * - ``u_qstate.data_exact``
     - -141.1 ps
     - -50.1 ps
   * - ``u_qstate.pending_row``
     - -4.2 ps
     - +1.0 ps
   * - ``u_qstate.read_select`` (new)
     -
     - +13.4 ps
   * - ``u_qstate.decide_dynamic_write``
     - +1.2 ps
     - +0.6 ps
   * - ``table_line``
     - not among the worst
     - -5.2 ps
   * - Worst of ``core_clk``
     - -141.1 ps (``data_exact``)
     - -103.6 ps (clock gate enables)
   * - TNS of ``core_clk``
     - -7.8 ns
     - -24.1 ns

The worst path of ``data_exact`` now starts at a ``read_select`` flop and
spends about 350 ps in the row multiplexer. The synthesis of ``476b8ff``
also gave a slower table-read sum in the translation unit than earlier
syntheses of the same ``wqf_xlat``: at placement ``table_line[48]`` was the
worst path, -232.8 ps, starting at the chosen miss register's index, which
fans out to select 33 bits of page from eight registers ahead of the 33-bit
sum. ``64fd080`` copies the chosen register's page and tag when it is
chosen, which is exact because a sent register stays busy until its table
read returns. That RTL has been through the bench only (the same figures),
not through the flow.

2. Flow of ``476b8ff``
----------------------

The table below gives the stages' own lines.

.. list-table:: ``int_476b8ff`` by stage
   :header-rows: 1

   * - Stage
     - Result
   * - Synthesis
     - 111,026 logic cells, 122,033 in all
   * - Placement
     - ``func`` -232.8 ps (TNS -82.4 ns, 1,977 endpoints), worst ``table_line[48]``; shift +4,717.1 ps; 135,832 cells, SLVT 7.6%
   * - Clock trees
     - ``core_clk`` 28,734 registers, 381.3 to 486.3 ps at SS; 147,179 cells with 2,627 hold buffers
   * - Scan restitch
     - 16 chains of 1,873 to 1,875 flops, 123 lockup latches, 64,053 um of stitch wire
   * - Shift hold
     - -105.2 ps repaired to +5.0 ps with 5,349 buffers
   * - Setup repair (the stage's view, ``scan_en`` free)
     - -285.1 ps to -224.7 ps (TNS -211.8 ns to -24.7 ns), worst ``u_tap.state[15]``; hold +5.2 ps
   * - Shift check
     - hold +5.0 ps, 152,676 cells

The placed figure is worse than that of ``e7993f1`` (-130.4 ps in
``ci_8813b16``) because of the table-read path of section 1. In ``func``
alone after the setup repair stage the worst endpoints are the enables of
clock gates, -103.6 ps at ``clock_gate_clone_193/ENA``, on a path from the
completion intake's ``beat_tag[4]`` through about 900 ps of logic and a
100 ps wire to a gate that the tree clocks at its leaf level with a setup
time of 58 ps.

3. Repair on the global route's wires (``grt_rep3``)
-----------------------------------------------------

The route stage now repairs slew, setup and hold on the global route's own
wires, each step followed by an incremental route of the nets it touched,
with both corners loaded. The earlier trial ``grt_rep2`` had limited the
setup repair to the tree stage's moves. ``grt_rep3`` ran the stage's script
unchanged on the shift check database of ``grid_f7686b7`` (RTL
``3d08766``). The figures are the worst over SS and FF.

.. list-table:: ``grt_rep3``
   :header-rows: 1

   * - Step
     - Setup WNS
     - Setup TNS
     - Hold WNS
   * - Global route (2,568.7 mm, no overflow, 31 min)
     - -332.0 ps
     - -219.0 ns
     - -93.4 ps
   * - ``repair_design`` (1,397 buffers on 672 nets)
     - -295.9 ps
     - -241.7 ns
     -
   * - ``repair_timing -setup`` (136 buffers, 2,075 resized)
     - -264.4 ps
     - -60.4 ns
     - -104.4 ps
   * - ``repair_timing -hold``
     - -264.4 ps
     - -64.9 ns
     - -29.4 ps

The setup repair reported -156.1 ps at its end, on its own estimate of the
wires that it changed. After the incremental route the figure read -264.4
ps. The hold repair found 696 failing endpoints and stopped with RSZ-0064
at ``u_desc_out.finish_last_held``. The stage ended with 145,658 cells, 549
pins over their slew limit (up to 1,100 ps against 320 ps) and one over its
capacitance limit, where ``repair_design`` had ended with none left on its
own estimate. Two of the worst, ``net44764`` (a BUFx2 fanout buffer with 13
loads) and ``net44879`` (11 loads), read within their limits on wires
estimated from the saved placement, where 27 pins are over by at most 54
ps, so the misses come from the routes that the incremental route gave
those nets. Those routes were not looked at. The stage took 2 h 37 min.

4. Placement of ``64fd080`` and the route of ``476b8ff``
-------------------------------------------------------

The CI command on a clean clone of ``9e3b6dd`` (RTL ``64fd080``) placed the
design at -113.8 ps (TNS -56.2 ns, 1,844 endpoints), against -232.8 ps for
``476b8ff`` and -130.4 ps for ``e7993f1`` (``ci_8813b16``), with 110,617
logic cells. The worst path now runs from the scheduler's ``issue_valid``
to the queue state's dynamic macro, and ``table_line`` is no longer among
the worst.

The global route of ``int_476b8ff`` was stopped in its 12th extra
iteration of 30, after an hour, so that the machine could run the tree
stage of ``64fd080`` from the CI run's placement instead. The route of
``grid_f7686b7`` had needed 16 extra iterations (31 minutes in
``grt_rep3``). No timing on the route's wires exists for the mended RTL.

The flow of ``64fd080`` went on from the CI run's placement, which the
content stamps let it reuse (``int_64fd080``). The table below compares
its stages with those of ``476b8ff``.

.. list-table:: Tree and shift stages of ``64fd080`` and ``476b8ff``
   :header-rows: 1

   * - Stage
     - ``int_64fd080``
     - ``int_476b8ff``
   * - Placement, ``func``
     - -113.8 ps (TNS -56.2 ns)
     - -232.8 ps (TNS -82.4 ns)
   * - Clock trees, ``func`` and ``shift`` with ``scan_en`` free
     - -201.4 ps (TNS -131.3 ns)
     - -220.6 ps (TNS -185.4 ns)
   * - Scan restitch
     - 16 chains of 1,875 to 1,877, 130 lockup latches, 63,207 um
     - 16 chains of 1,873 to 1,875, 123 lockup latches, 64,053 um
   * - Shift hold
     - -126.7 ps to +5.0 ps, 5,480 buffers, 151,839 cells
     - -105.2 ps to +5.0 ps, 5,349 buffers, 152,528 cells

Its setup repair stage had not ended when this record was written.

5. Not run
----------

No detailed route, fill, views, netlist checks or sign-off run was made of
``476b8ff``. The RTL of ``64fd080`` was not synthesized. The slew misses
that the route stage leaves, and the gap between the setup repair's own
figure and the figure after the incremental route, were not diagnosed.
