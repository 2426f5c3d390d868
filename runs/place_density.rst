Placement density and fanout trees
==================================

The placed netlist of ``2aec0aa`` missed ``core_clk`` by 530 ps (run
``place_2aec0aa``). Its worst paths were not deep logic. The two worst
started at ``u_cpl_rx.skid_read`` and at ``result_hit`` and spent about
600 ps in chains of 20 to 26 buffers in series, each buffer driving 6 to
14 loads of the next stretch of the same net::

   5.4  65.8  83.9   83.9 v u_cpl_rx.skid_read[1]$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
  11.8  25.3  32.6  116.5 v load_slew54680/Y (BUFx6f_ASAP7_75t_SL)
  12.4  16.7  32.1  148.6 v wire54677/Y (BUFx12f_ASAP7_75t_SL)
   ...  (23 more buffers of the same net)
   7.7  16.4  24.1  693.9 v load_slew54635/Y (BUFx6f_ASAP7_75t_SL)

``repair_design`` buffers a net for slew and wire length along its Steiner
tree, so a net whose loads cover the slot table's area, about half the die
at a placement density of 0.60, became a chain, and the critical load sat at
its far end. Three changes of the flow were tried on the same netlist, each
from the scan database of the CI run on ``543a3ae`` (``2_3_scan.odb``), with
the stitch, repair and the timing report of ``func`` rerun in a folder of
its own under ``build/``.

* A fanout limit of 16 (``set_max_fanout``) ahead of ``repair_design``,
  which then splits wide nets into trees.
* Fanout trees built by gain before global placement
  (``repair_design -pre_placement``), so that the placer spreads each tree.
* A target density of 0.75 in global placement instead of 0.60.

The table below gives the placed timing of ``core_clk`` in ``func`` at SS
for each combination.

.. list-table:: Placed ``core_clk`` timing of the netlist of ``2aec0aa``
   :header-rows: 1

   * - Run
     - Density
     - Trees before placement
     - Fanout limit
     - WNS (ps)
     - TNS (ns)
     - Failing endpoints
     - Repair buffers
   * - ``place_2aec0aa``
     - 0.60
     - no
     - no
     - -529.7
     - -1,660
     - 6,310
     - 19,725
   * - ``exp_fanout``
     - 0.60
     - no
     - 16
     - -444.3
     - -1,316
     - 7,235
     - 16,827
   * - ``exp_pre``
     - 0.60
     - yes
     - no
     - -363.6
     - -773
     - 5,638
     - 5,671
   * - ``exp_pre_fo``
     - 0.60
     - yes
     - 16
     - -525.4
     - -2,280
     - 8,046
     - 12,436
   * - ``exp_combo2``
     - 0.75
     - yes
     - no
     - -380.0
     - -629
     - 5,167
     - 5,266
   * - ``exp_combo``
     - 0.75
     - yes
     - 16
     - -465.8
     - -1,985
     - 7,704
     - 11,960
   * - ``exp_dens``
     - 0.75
     - no
     - 16
     - -168.0
     - -346
     - 4,600
     - 15,285

The density of 0.75 with the fanout limit is kept (commit ``25f930e``), and
the trees built before placement are not. Those trees add 35,155 buffers to
45,374 nets before the placer sees the netlist, and at either density the
fanout limit then rebuffers what they built. At 0.75 the logic covers less
of the die, so the slot table's broadcast nets are shorter,
and the chains became trees of ``fanout*`` buffers. The chains were 3.5%
shorter in stitch wire (46.4 mm against 48.1 mm) and had 132 lockup latches
instead of 133.

The worst path of ``exp_dens`` is logic rather than wire: from the
completion's tag register ``beat_tag`` through the tag lookup to a miss
register's frame field in ``u_xlat``, with 164 ps of slew at the endpoint
after buffers of size 3 driving 9 to 16 loads. Setup repair covers 5% of
the failing endpoints with threshold swaps and sizing. Raising that to 25%
(``exp_dens_tns``) gave the same result to the picosecond.

Not checked here: ``bist``, ``shift`` and ``mac_clk``, routability at the
higher density (global routing has not been run on it), and the placement
of the newer RTL. The fanout limit is a setting of the flow's repair only;
the constraints of the modes have none.
