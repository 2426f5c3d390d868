Throughput workload rate after freeze
=====================================

The throughput workload (``test=workload``) gives 2.027 cycles per
descriptor in its steady window against the specification's 2.0, on the
RTL of ``cf63a2b`` and from every start state tried (seeds 1, 2 and 3).
This record gives the measured cause and the RTL variants that were tried
on copies of the RTL. None of them went into ``rtl/``.

1. Cause
--------

A probe module bound into ``darter_wqf`` in a scratch build counted the
buffer's read slots in the steady window. Its count of unused slots agrees
with the bench's figure: (13,137.5 - 7,325.5 - 2 x 2,867) / 2 = 39.

.. list-table:: Read slots of the steady window
   :header-rows: 1

   * - Read slots
     - Count
   * - Claimed by the output
     - 2,867
   * - Unused, no ready head slot
     - 36
   * - Unused, a ready head missed by the pick pipeline
     - 3

The 36 fall in four bursts (8,114 to 8,154, 9,494 to 9,582, 10,912 to
10,938 and 11,776 to 11,786 ns), each while 6 to 8 QPs wait at once for a
translation fill. A fill takes 310 to 420 cycles, and a missing descriptor
is already its QP's head when it is written, so no lookahead hides it. At
those moments about 201 slots are in flight to the host, 39.7 are held
behind waiting heads, 5.4 are free and 0.5 are ready. Since completions are
never held back, every descriptor in flight needs a slot, and only about 50
slots remain for data that has arrived. Each waiting QP holds 7 to 9 of
them. On average 3.2 QPs wait, but for 13% of the window 6 or more do. The
81 empty write slots follow one host latency after the unused read slots.

The bursts come from uneven progress of the QPs. The cold start translates
the first pages eight at a time, so first deliveries spread from 5,343 to
7,549 ns. Demand reads then shrink to 3 to 7 slots, deliveries per QP in the
window range from 62 to 112 (a fair share is about 90), and the QPs' page
crossings, which the bench staggers, come to fall together.

2. Variants tried
-----------------

Each variant ran the ten bench runs in a scratch copy of the bench build
with the case probes. The table below gives the workload's rate (the same
for seeds 1 to 3) and the other runs' verdicts.

.. list-table:: RTL variants and the workload's rate
   :header-rows: 1

   * - Variant
     - Workload
     - Other nine runs
   * - RTL of ``cf63a2b``
     - 2.027
     - pass
   * - QP round-robin at the output instead of slot round-robin
     - 2.046
     - pass
   * - Demand reads picked ahead of speculative reads
     - 2.003
     - ``cancel_slots`` fails
   * - The same, with demand reads only at full size
     - 2.039
     - ``cancel_slots`` fails
   * - Demand first with QP round-robin
     - 2.014
     - ``cancel_slots`` fails
   * - Demand first with speculative reads down to 4 descriptors
     - 2.001
     - ``cancel_slots`` fails

Picking demand reads first makes the bench's required case of a cancel
held behind a speculative read unreachable, so ``cancel_slots`` fails, and
the rate still does not reach 2.000. Two further diagnostic variants, an
oldest-head-first output that breaks the round-robin order and an ideal pick
in the claim cycle that cannot meet 1 GHz, gave 2.001 and 2.015. Earlier
work before freeze had tried 12 and 16 miss registers, three speculation
rules and a buffer port that lends idle slots both ways
(``runs/rtl_freeze.rst``).

3. Result
---------

No variant within the architecture's sizes reaches the limit, and the RTL
is left unchanged. The miss stays in ``signoff/pending`` with these
figures. It agrees with the specification's cycle model (section 5.1),
which needs 288 slots for this workload against the 256 that the
architecture fixes. In a scratch copy of the testbench, shorter table
latencies (300 ns) gave 2.000, which supports the cause but is not a
result of the bench.

Not run: synthesis, timing, equivalence, coverage, mutants and gate
simulation of any variant.

4. Variants on the mended RTL
-----------------------------

The RTL repairs brought the workload to 2.018 (RTL ``07cb046``). A probe on
that RTL counted 26 lost read slots in the steady window of 5,786 cycles,
all while 4 or more QPs waited for a translation fill. Of 404 reads, 394
had W = 32, no cancel fell in the window, free tags averaged 31.8, and
speculation was closed in 3,407 cycles, every time by the rule of 8 free
slots. The waits bunch because the cold start translates the first pages in
five waves (first deliveries from 5,341 to 7,467 ns), and every QP then
progresses at the same share, so the offsets last and undo the bench's
staggered page crossings.

Three changes were tried on copies of the RTL, each through all 12 bench
runs at seed 1. The table below gives the workload's rate. The other 11
runs passed in every variant.

.. list-table:: RTL variants on ``07cb046``
   :header-rows: 1

   * - Variant
     - Workload
     - Held slots
     - Slots in flight
   * - RTL of ``07cb046``
     - 2.018
     - 34.9
     - 190.9
   * - No pick for a QP whose head waits for a miss register (ideal per-QP map)
     - 2.022
     - 28.5
     - 195.4
   * - The same for heads that wait for a fill or are untranslated
     - 2.024
     - 29.6
     - 193.6
   * - Speculative reads cut to the free slots, not below 4
     - 2.040
     - 37.3
     - 187.9
   * - Rereads of untranslated head slots first
     - 2.024
     - 28.6
     - 190.6

Keeping waiting QPs out of the pick freed the slots that they held, but the
bursts of 6 to 8 waiting QPs stayed, and a QP that leaves its wait with
nothing in flight runs dry one round trip later. The ideal map that the
variant used is formed from every slot's fields and cannot be built. The
miss registers hold the owner slot but no QP, so a buildable form needs a
new QP read port on the slot table (about 4,600 cells, an estimate from the
RTL) and covers owner slots only. Cutting speculative reads to single
descriptors overflowed the queue of window updates and wake-ups in
``wqf_qstate`` (its assertion), so the measured form stops at 4. None of the
variants went into ``rtl/``, and the miss stays listed. Synthesis, timing,
coverage and other seeds were not run on them.
