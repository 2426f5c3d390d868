RTL freeze
==========

The RTL is frozen at its content of commit ``e8a25d6``. Nothing under
``rtl/`` and nothing in ``design.json`` has changed since that commit, so
every flow run recorded after it (``ci_e8a25d6``, ``place_main_668dcbe``,
the tree runs of ``c1bb604`` and the routes of ``runs/route_main.rst``)
already stands on the frozen RTL. From here an RTL change needs a reason
from a report, a review or a failing test, named in its commit and in a
record under ``runs/``.

State at freeze
---------------

The table below gives the bench and the RTL targets as they stand on the
frozen RTL. The bench figures were run again at freeze with
``make -f tb/bench.mk bench`` on a checkout of ``4e6b249``, whose RTL is that
of ``e8a25d6``, and equal those of ``e8a25d6``. The cell count is that of the
synthesis in the same checkout's ``make place``.

.. list-table:: RTL results at freeze
   :header-rows: 1

   * - Item
     - Result
   * - Bench runs
     - 9 of 10 pass; ``test=workload`` misses its rate
   * - Cycles per descriptor, throughput workload
     - 2.005 against 2.0 at most (miss)
   * - Host read latency of the workload
     - 396.0 ns
   * - Doorbell to first host read
     - 7 cycles
   * - Memory test through the TAP
     - 5,720 cycles
   * - Logic cells at synthesis
     - 104,842 against about 50,000 (miss)

Misses carried past freeze
--------------------------

The workload's rate was worked in three ways on the RTL before freeze:
more miss registers (12 and 16), three rules for speculative fetches, and a
buffer port that lends an idle write or read slot to the other side. None
of them gained, and the latest-hit shortcut of ``e8a25d6`` took the rate
from 2.047 to 2.005. The specification's cycle model (section 5.1) needs
288 buffer slots for the workload, against the 256 that the architecture
fixes, so the miss stays listed in ``signoff/pending`` with its figure and
cause.

The cell count is about twice the plan, because the slot table holds about
13,000 flops of per-slot fields. It also stays listed.

Coverage is measured by the sign-off command only once every bench run
passes, so its check in CI stays open behind the workload. With the
workload printing its rate instead of failing, every run together reached
100% of lines and branches (commit ``3faca34``).

What was not rerun
------------------

Coverage and the mutants were not run again at freeze. CI runs the bench
and coverage on every landing (``signoff run --only
lock,design,bench,coverage``), so a change in them would show there.

Changes after freeze
--------------------

The gate simulation of the sign-off command runs the bench on the
synthesized and final netlists from three random start states and from all
ones. On the netlists of ``route_r2`` the workload gave 2.036 cycles per
descriptor from two of the starts and 2.005 from the other two, while the
RTL gave 2.005. The RTL shows the same spread under random starts, and the
port traces of RTL and netlist agree cycle for cycle once their start states
match, so synthesis is not the cause.

The slot table's free-slot search (``free_any`` and ``free_first``) had no
reset and feeds back on itself through the candidate slot. With every slot
free during reset it alternates between slot 0 and slot 1 every cycle, and
the phase that it had at power-up decided which of the two reached the free
queue first. The output's round-robin runs over slot numbers, so the order
of QPs at the output, and with it the rate, followed the start state. The
function and each QP's ring order were the same either way.

``free_any`` now has a synchronous reset (8 flops), which stops the search
during reset. The bench (``make -f tb/bench.mk bench``) then gives the
figures below, the same from every start that was tried. The 2.005 of the
freeze came from the lucky order.

.. list-table:: Bench before and after the reset of the free-slot search
   :header-rows: 1

   * - Run
     - RTL of freeze
     - With the reset
   * - ``test=workload``, cycles per descriptor
     - 2.005 (2.036 from other starts)
     - 2.027 (miss)
   * - Other nine runs
     - pass
     - pass

The layout runs of this record's session were made from the netlist of the
freeze, without this change.
