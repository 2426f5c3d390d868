Placement of the reworked RTL
=============================

The RTL at ``2aec0aa`` registers the slot table's allocation, cancel and
promotion broadcasts, so that no register drives more than 64 slots, and
shortens the queue-state, scheduler, tag-candidate and translation paths.
Synthesis alone gave a worst register-to-register path of 706 ps at SS
without wires. The run below is the CI command (``bash .ci/run``) on a fresh
clone of commit ``543a3ae``, with an empty ``HOME``, from synthesis through
placement, repair and the timing reports::

   logic_cells 105464
   all_cells   114953
   BAND passthru_first 585 cells placed and fixed
   STITCH 27807 flops in 16 chains of 1737 to 1738, 4 passes, 133 lockup latches, 48099 um of stitch wire
   CELLS 132942, LVT 42333, RVT 76546, SLVT 14063 (10.6%)
   TIMING func  core_clk WNS   -529.7 ps  TNS -1660414.1 ps  failing 6310

The table below compares it with the previous placed RTL.

.. list-table:: Placed timing at SS, wires estimated from placement
   :header-rows: 1

   * - Figure
     - ``c891b54`` (``place_bands_c891b54``)
     - ``2aec0aa`` (this run)
   * - Logic cells at synthesis
     - 105,672
     - 105,464
   * - ``core_clk`` WNS in func and bist (ps)
     - -581.4
     - -529.7
   * - ``core_clk`` failing endpoints in func
     - 6,159
     - 6,310
   * - ``mac_clk`` WNS in func (ps)
     - +329.5
     - +329.5
   * - Shift, worst clock (ps)
     - +1,926
     - +846.9 (tck)
   * - SLVT share of placed cells
     - 11.8%
     - 10.6%

The synthesis-only margin of 294 ps did not survive placement. The worst
paths now run from ``u_cpl_rx.skid_read`` and from the top-level register
``result_hit`` into ``u_slot_table.slot_untranslated``, and the failing
endpoints are spread over top-level registers (1,193), ``u_cpl_rx`` into the
slot table (1,158), top-level registers into the slot table (968) and into
the tag table (930). These are long wires across the slot table's area rather
than deep logic: the slot table's 27,000-flop footprint covers most of the
die (``runs/placed.png``), so any signal that reaches every slot crosses
about 200 um. Shrinking the per-slot state, and a register stage at the
entry to each quarter of the slot table, are the next steps.

Not run: hold, the fast corner, the clock tree and routing.
