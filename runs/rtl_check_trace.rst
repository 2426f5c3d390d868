Unmatched points of the RTL comparison
======================================

The sign-off command's ``rtl`` check compared the final netlist of
``route_r2`` with the RTL of ``e8a25d6`` and left 7 outputs, 2,976 of
27,585 register next states and 1,014 of 1,156 macro inputs unmatched,
with 1,510 RTL registers and 1,252 netlist registers without a partner
(``runs/route_r2.rst``). This record traces them from the check's own
files (its report, ``points.txt`` and the netlist it exported) and from
the synthesized netlist. The check was not run again.

1. Where the names part
-----------------------

Every one of the 28,219 flop names of the synthesized netlist is found
unchanged in the final netlist. The scan swap changes only cell types, and
no flow stage after synthesis renames a register. The differences all arise
in synthesis, where two passes change names that the check pairs by:

* ``memory -nomap`` regroups arrays. ``memory_share`` and ``opt_mem_widen``
  pack several entries into one wider word, so netlist bit ``X[w][b]`` holds
  RTL entry ``X[w*K + b/W][b%W]``, and ``memory_dff`` folds the RTL's head
  registers into new read-address flops named ``_NNN_``. The check reads
  the RTL with ``memory_collect`` and ``memory_map`` and keeps one word per
  entry.
* ``opt_merge`` merges registers with equal next states, among them the
  command and compare registers of eleven of the twelve macro collars into
  the twelfth.

The table below groups the 1,510 RTL registers without a partner by cause.

.. list-table:: RTL registers without a partner
   :header-rows: 1

   * - Cause
     - Registers
     - Largest groups
   * - Array words regrouped
     - 1,115
     - ``slot_detail`` 762, ``order`` 150, ``group_first`` of the scheduler 70
   * - Queue bits renumbered after constant bits were dropped
     - 14
     - ``u_desc_out.queue[k][540..545,576]``
   * - Merged with an equal register
     - 345
     - macro collar ``command_*`` and ``compare_*`` 209, ``fifo_producer`` 40, ``apply_stage_base`` 58
   * - Head register folded into a read port
     - 20
     - ``snoop_slot``, ``snoop_way``, ``op_qp``, ``op_config``
   * - Constant or unread, removed
     - 9
     - ``desc_data[521..527]``, ``cancel_op[105]``, ``left_status[0]``
   * - Same name on both sides, left out by the check's recoding attempts
     - 7
     - ``issue_record[0..4]``, ``u_host_rx.fifo_read[0..1]``

On the netlist side, 1,015 registers are regrouped array bits, 10 are the
``_NNN_`` read-address flops (each equal to an RTL register on 4,096 random
patterns), 125 are scan lockup latches and 95 are clock gates that clock a
lockup latch. No unmatched point depends on a lockup latch or a clock gate.

2. Where the unmatched points come from
---------------------------------------

Each unmatched point's one-cycle cone in the final netlist was sorted by
the registers it reads. Every point reads at least one regrouped, renamed
or merged register, and none was found to differ for another reason.

.. list-table:: Unmatched points by the registers in their cone
   :header-rows: 1

   * - Points
     - Count
     - Registers read
   * - Register next states
     - 1,760
     - regrouped or renamed array registers only
   * - Register next states
     - 1,060
     - registers kept by a merge only
   * - Register next states
     - 153
     - both
   * - Register next states
     - 3
     - ``cancel_op[105]``, tied to 1 by synthesis, and two recoding points
   * - Macro inputs
     - 946
     - the merged collar registers only
   * - Macro inputs
     - 68
     - the merged collar and the folded head registers
   * - Outputs
     - 7
     - ``desc_data[521..527]``, read from mispaired queue bits

The merged collar also runs against the design. The wrappers register the
MBIST controller's broadcast beside each macro because the controller sits
up to 200 um away, and after the merge one set of registers drives all
twelve macros. The folded head registers likewise put the wide selects
that the RTL kept behind registers back in front of them.

3. Synthesis with arrays mapped as written
------------------------------------------

Synthesis was run with every array mapped word by word ahead of the coarse
passes (``proc``, ``flatten``, ``memory_collect``, ``memory_map``), as the
check reads the RTL, and with ``keep`` on the flops that drive the collars'
``command_*`` and ``compare_*`` (``synth_s1``). The names then follow the
RTL (``u_slot_table.slot_index[128][14]`` is a register of the netlist),
and the twelve collars keep their own registers. The table below compares
it with the synthesis of the flow.

.. list-table:: Synthesis and placement with arrays mapped as written
   :header-rows: 1

   * - Figure
     - Flow's synthesis
     - Arrays mapped as written
   * - Logic cells
     - 104,886
     - 106,372
   * - Flops
     - 28,126
     - 28,344
   * - Synthesis time and peak memory
     - 12 min, 1.0 GB
     - 18 min, 18.5 GB
   * - Placed ``func`` setup at SS
     - -55.8 ps (739 failing)
     - -112.6 ps (1,801 failing)

The placed timing is what decided. Its worst path starts at
``u_xlat.chosen[2]``, one of the read-address registers that ``memory_dff``
had folded into a read port. Folded, the register sat after the array's
read multiplexer, and the synthesis of the flow had in effect moved it
across the multiplexer. Mapped as written, the multiplexer and the logic
behind it share one cycle::

   0.0    ^ u_xlat.chosen[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   80.8   ^ u_xlat.chosen[2]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   158.6  ^ fanout37900/Y (BUFx2_ASAP7_75t_L)     fanout 15
   239.6  ^ fanout37899/Y (BUFx2_ASAP7_75t_L)     fanout 16
   ...
   1057.3 v table_line[36]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)
   -112.6   slack (VIOLATED)

The change was therefore taken back, and the flow keeps its synthesis.
Running ``memory_dff`` ahead of ``memory_collect`` and ``memory_map``, on
the netlist straight after ``proc`` and ``flatten``, did not fold these
registers either (``place_s3``, 106,385 logic cells, placed at -113.1 ps).
Names that follow the RTL therefore need the read registers that timing
wants after the multiplexers to be written that way in the RTL, which is an
RTL change after freeze with this record as its reason. It has not been
made or run through the check.

4. The check on a netlist with names as written (``rtl_k1``)
------------------------------------------------------------

To learn whether the names alone part the two designs, the check was run
once on a netlist whose synthesis mapped every array by entry ahead of the
coarse passes (``proc``, ``flatten``, ``memory_collect``, ``memory_map``)
and set ``keep`` on every flop (``setattr -set keep 1 t:$*dff*``), so that
``opt_merge`` leaves equal registers apart. Everything else in
``synth.tcl`` stayed as in the flow. The change sits on a branch of its
own (``rtlnames``, commit ``a3ead74``) and is not on main. Its
scan-swapped database (``2_3_scan.odb``, no placement) was given to the
check in place of a final one, with
``signoff run signoff/darter_wqf.toml --only rtl -D flow=...``.

.. list-table:: Synthesis of the flow against names as written
   :header-rows: 1

   * - Figure
     - Flow's synthesis
     - ``rtl_k1``
   * - Logic cells, all cells
     - 104,886, 115,482
     - 106,516, 117,668
   * - Flops
     - 28,219
     - 28,574
   * - Synthesis time, peak memory
     - 3 min 45 s, 1.0 GB
     - 9 min 7 s, 18.5 GB
   * - ``rtl`` items passed
     - 3 of 6 (``route_r2``)
     - 5 of 6
   * - Register next states unmatched
     - 2,976
     - 1 of 28,855
   * - Macro inputs unmatched
     - 1,014
     - 0 of 1,156
   * - Check time, peak memory
     - 54 min, 37.5 GB
     - 33 min, 38.8 GB

The check's own lines::

   OPEN  rtl          5 of 6 items passed, 1906 s
           fail registers: 1 of 28855 registers' next states differ from the RTL: u_qstate.stage_read[105]
           note: 1 registers of the RTL have no partner: u_qstate.cancel_op[105]

The one point left is the ``cancel_op[105]`` case of section 2. The
register has no reset and only ever loads a 1 (``OP_CANCEL``), so
``opt_dff`` ties it to 1 despite ``keep``, and the RTL's register is free
at the start state. It differs only from a power-up state that operation
never reaches. A reset of ``cancel_op.op`` in the RTL would remove it.
``points.txt`` also lists 142 undecided registers (``guard_slot``,
``u_desc_out.finish_index_held``, ``u_qstate.pending_row`` and others),
which the check did not count as differing.

The check therefore pairs this design once synthesis keeps the RTL's
names, and the misses of section 2 come from the names alone. The same
mapping cost 57 ps of placed setup in ``place_s1``, so the change is not
in the flow. Taking it needs the read registers that timing wants after the
multiplexers (``u_xlat.chosen`` first) to be written there in the RTL, with
the ``cancel_op`` reset, which are RTL changes after freeze with this
record as their reason. Not run for ``rtl_k1``: placement, timing and every
other check.

Not done: a proof of the pairings above (they rest on random patterns and
cone structure), and any timing of the collar registers.
