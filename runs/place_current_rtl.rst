Placement of the reworked slot table
====================================

The RTL after the slot-table rework (``e1fd2eb``) went through the whole
flow with ``make place`` in 35 min 47 s: synthesis 8 min 53 s (ABC 363 s),
floorplan, grid and scan swap under a minute together, placement and stitch
about 10 minutes, repair about 6 minutes and the three timing reports about
a minute and a half each, in parallel. A later RTL (``8175ff0``) was rebuilt
the same way. ::

   logic_cells 102548
   all_cells   111891
   OUTLINE die 311.040 x 194.400 um, core 306.720 x 190.080 um, cells 18599.1 um2 (scan), macros 11235.8 um2, utilization 51.2%
   STITCH 27311 flops in 16 chains of 1706 to 1707, 4 passes, 69 lockup latches, 47478 um of stitch wire

.. list-table:: Placed timing at SS after setup repair
   :header-rows: 1

   * - RTL
     - func ``core_clk`` WNS / TNS (ps)
     - func ``mac_clk`` WNS (ps)
     - shift ``core_clk`` WNS (ps)
     - bist ``core_clk`` WNS (ps)
   * - ``fba9484``
     - -1,630 / -8,691,794
     - +63.6
     - +1,959
     - -1,630
   * - ``e1fd2eb``
     - -907.7 / -2,970,466
     - +93.7
     - +2,063
     - -907.7
   * - ``8175ff0``
     - -728.7 / -1,875,356
     - +79.8
     - +1,922
     - -728.7

On ``e1fd2eb`` the worst path families were ``u_cpl_rx.walk_current`` into
``u_xlat.queue_page`` (-908 ps), ``u_desc_out.check_pass`` and
``check_valid`` into ``issue_record`` (-869 ps), ``promote_next`` into
``queue_count`` (-833 ps) and ``beat_tag`` into the miss registers of
``u_xlat`` (-826 ps). On ``8175ff0`` the worst path runs from
``u_cpl_rx.skid_read`` into ``u_slot_table.slot_ready`` (-729 ps), and the
failing endpoints are mostly top-level registers to each other (1,316),
``u_cpl_rx`` into the slot table (1,280) and top-level registers into
``u_xlat`` and ``u_tag_table`` (525 and 517). ``mac_clk`` meets its bound
in every mode and ``core_clk`` still misses its bound of -50 ps.

The floorplan check passed 72 of 72 items on ``8175ff0`` and failed, as it
must, on a copy with one translation-cache macro moved 5 um north. The
stitch wire of the ``8175ff0`` run was not recorded, because its placement
log was cut off.
