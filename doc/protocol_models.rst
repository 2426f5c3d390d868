The tag and slot protocol and the queue-state pipeline are checked by two Murphi models, ``model/tag_slot.m`` and ``model/qstate_pipe.m``, at the smallest sizes at which requests meet on one tag, slot or queue-state word. ``make model`` translates each model with rumur (Debian package ``rumur``), compiles it with ``cc -O2 -mcx16`` and runs it on 4 threads under a limit of 300 seconds. The target fails on an error, a failed invariant or assertion, a state from which the work cannot finish, or the time limit. It is run outside CI.

Each design rule that a model depends on is a constant in the model. The target also builds one variant of the model for each rule, with that rule switched off, and requires the variant to fail with a stated error. This keeps each counterexample of section 9.5 reproducible and shows that each rule is needed.

9.1 Results
-----------

The passing runs gave the figures below on the development machine. Run times vary with the machine's load, and the state counts do not.

================= ============================================== ============ ==========
Model             Size                                           States       Run time
================= ============================================== ============ ==========
``tag_slot``      2 QPs (3 and 2 descriptors posted), 3 tags,    2,049,834    172 s
                  4 slots, reads of 1 or 2, stack of 3, skid
                  of 1, lookup queue of 1, 1 miss register
``qstate_pipe``   2 QPs on one macro, PI up to 3, reads of 1     640,966      32 s
                  or 2, W of 1 to 32, 3 reads per QP, four-
                  and five-stage forms
================= ============================================== ============ ==========

Each variant fails as listed below. A variant runs on one thread, so its trace is the shortest and is the same on every run.

=============================== ======================================================== ========
Variant (rule off)              Error reported                                           States
=============================== ======================================================== ========
``tag_slot`` GEN_CHECK          Invariant "buffer data"                                  370
``tag_slot`` REALLOC_GUARD      Invariant "buffer data"                                  2,078
``tag_slot`` MISS_WAIT          Invariant "buffer data"                                  107,304
``tag_slot`` STACK_KEEPS        Assertion "cancel victim is not the last fetch of its    548
                                QP"
``qstate_pipe`` BYPASS_MODIFY   Assertion "operation read a stale queue-state word"      654
``qstate_pipe`` BYPASS_DATA     Assertion "operation read a stale queue-state word"      1,767
``qstate_pipe`` HOLD            Assertion "operation read a stale queue-state word"      1,798
``qstate_pipe`` CANCEL_FENCE    Invariant "word agrees with reads"                       131,684
=============================== ======================================================== ========

9.2 Tag and slot protocol model
-------------------------------

The model issues demand and speculative reads, each of which takes a tag and one slot per descriptor and links its slots to the tail of the QP's slot list. Completion beats of different tags interleave in any order, and the beats of one tag arrive in order. A beat passes the skid, is written to its slot and starts a lookup. The lookup hits, or misses and takes the miss register and a tag for a table read, or misses with either of them busy and marks the slot untranslated for a later reread. The head slot of each QP leaves once it holds data and a translation. A demand read that finds too few free slots cancels the top of the speculative stack, and a cancelled tag drops its later beats and frees with its last one. Which slots a read takes, its size, the order of beats across tags and the result of each lookup are left free, so every allocation policy and cache content is covered.

The checks are listed below.

================================ ================================================================
Check                            Meaning
================================ ================================================================
Slot ownership                   Every allocated slot is in exactly one QP list, once, and a free
                                 slot is in none
Ring order                       List position k of a QP holds ring index DI + k of that QP, and
                                 the list is FI - DI long
Buffer data                      A written slot holds the descriptor fetched for its QP and ring
                                 index, and a translated slot holds that descriptor's translation
Tag ownership                    A live read names only its own unwritten slots at their current
                                 generation, each stack entry names the read it describes, and
                                 each busy miss register has exactly one table read
Unexpected events                A write into a written slot, a lookup result for a slot that is
                                 not looking up, and a fill for a slot that is not waiting are
                                 errors
Cancel victim                    The victim is the last read of its QP
Deadlock                         From every reachable state, all posted descriptors can be
                                 delivered with every tag, miss register and queue free
================================ ================================================================

9.3 Queue-state pipeline model
------------------------------

The model steps the pipeline one ``core_clk`` cycle at a time over the word of each QP (PI, FI, DI, W and the tail). In each cycle the write stage writes its word, the modify stage computes a result, the data stage takes the word read in the previous cycle, and at most one new operation reads the macro. A read and a write of one macro never share a cycle, and the write wins the port. The entering operation is a doorbell, a fetch request, the write-back of DI for the oldest read of a QP, or a pending cancel. A fetch request or a doorbell on an idle QP issues a read of up to the allowed size from its modify stage, and the read is recorded in the tag table in its write cycle. W doubles with each demand read and halves with each cancel. The tag table can decide a cancel of a QP's last speculative read between any two cycles.

Two forms of the pipeline are checked in one run, as listed below. The five-stage form is the one in ``wqf_qstate``.

============ =========================================== ===================================================
Form         Stages                                      Same-QP hazard
============ =========================================== ===================================================
Four-stage   Read, data, modify, write                   The write stage's word replaces the word of a
                                                         younger operation of its QP in the modify and data
                                                         stages
Five-stage   Read, data, modify, decide, write           A new operation waits while one of its QP is in the
                                                         data or modify stage, and the write stage's word
                                                         replaces the word of a younger operation in the
                                                         data stage
============ =========================================== ===================================================

The checks are listed below.

================================ ================================================================
Check                            Meaning
================================ ================================================================
No stale read                    The word used by the modify stage equals the word after every
                                 older operation of the QP, applied one at a time in order
No lost update                   A QP with no operation in flight holds that serial word in its
                                 macro
Word agrees with reads           A QP at rest has DI at the first index of its oldest read, FI at
                                 the end of its newest read, the reads contiguous and the tail
                                 at FI
Deadlock                         From every reachable state the pipeline can drain and every
                                 posted descriptor can be written back as delivered
================================ ================================================================

9.4 Rules for the RTL
---------------------

The rules below are the ones the models needed. Rules 2, 3, 4, 5 and 10 each have a variant that fails without them, and rule 9 has one for its hold and one for each bypass.

1. A read takes its tag and all its slots in its issue cycle, and its slots are linked to the tail of its QP's list in ring order.
2. Every allocation flips the slot's generation bit. A skid entry, a lookup and a reread carry the generation they saw, and take effect only when the slot is allocated and the generations are equal. Otherwise they are dropped.
3. A fill wakes a slot only when the slot's recorded miss register equals the filling register. The record is set when the slot takes the register and is cleared at the fill, at a cancel and at every allocation. The register's own copy of the slot and generation is never used to wake a slot.
4. A free slot is not allocated while a skid entry or a queued lookup names it with the other generation, because one more allocation would make that stale event match again. Holding back every free slot that such an event names meets the rule as well.
5. A speculative read stays on the stack until its first descriptor becomes the head or it is cancelled, whether its data is in flight or buffered. The victim of a cancel is the top of the stack, and FI of its QP rewinds to the victim's first index.
6. A cancel frees the victim's slots in its own cycle and marks the tag of a read still in flight as cancelled. A beat of a cancelled tag is dropped, a beat of the victim in the cancel cycle included, and the last beat frees the tag.
7. When a tag frees, any stack reference to it is cleared in the same cycle, because the tag can be reissued in the next cycle and a later cancel would then mark the new read.
8. A write into a slot already written, a lookup result for a slot that is not looking up, and a fill for a slot that is not waiting for it never occur, and the RTL asserts them.
9. An operation that read its QP's word before an older operation of the same QP wrote it must not use the macro word. Each such operation either waits before its read or takes the older operation's word from the write stage before it modifies. In the five-stage form a new operation waits while an operation of its QP is in the data or modify stage, and an operation in the data stage takes the word of the write stage (three behind). In the four-stage form the write stage's word goes to the modify stage (one behind) and to the data stage (two behind).
10. From a cancel decision until the cancel operation has passed the modify stage, no operation issues a read. A cancel is decided only when no read decided in a modify stage still waits to issue.
11. Doorbells carry PI and write-backs carry DI as absolute values, and the doorbell read, the idle check (FI = DI) and the window update use the word after the bypass of rule 9.

9.5 Counterexamples and bench cases
-----------------------------------

Each counterexample below is the variant's shortest trace, written as the sequence that the testbench must replay at full size. QPs are numbered as in the model, and a read {a-b} covers ring indices a to b.

**GEN_CHECK off (DR-4).** Bench case ``test=cancel_slots``.

1. QP 0 issues demand read {0} into slot 2 and speculative read {1-2} into slots 0 and 1 on tag T.
2. The first beat of T, for slot 0, enters the skid.
3. A demand read of 2 descriptors for QP 1 finds one free slot and cancels {1-2}. Slots 0 and 1 free, T is marked cancelled and FI of QP 0 rewinds to 1.
4. QP 1 issues demand read {0} into slot 0.
5. The skid entry is written into slot 0, and QP 1's slot holds QP 0's descriptor 1.

**REALLOC_GUARD off.** Bench case ``test=cancel_realloc`` (to be added).

1. QP 0 issues demand read {0-1} into slots 2 and 3 and speculative read {2} into slot 1, which is then generation 1.
2. The beat of {2} enters the skid with generation 1, and its tag frees.
3. QP 1's demand read cancels {2}, and slot 1 frees.
4. QP 0 issues {2} again into slot 1, now generation 0, and QP 1's demand read cancels it again.
5. QP 1 issues demand read {0} into slot 1, generation 1 again.
6. The skid entry from step 2 matches and writes QP 0's descriptor 2 into QP 1's slot.

At full size the bench holds the write slots with back-to-back completions so that a beat waits in the skid while its slot is cancelled, reissued and cancelled again. The same sequence applies to a lookup that waits in the lookup queue.

**MISS_WAIT off (DR-12).** Bench case ``test=cancel_slots``.

1. QP 0 issues demand read {0-1} into slots 2 and 3 and speculative read {2} into slot 1, generation 1.
2. Descriptor 2 is written, its lookup misses, and the miss register starts a table read for its page.
3. QP 1's demand read cancels {2}, and slot 1 frees.
4. QP 1 issues demand read {0} into slot 1 (generation 0). It is written, hits and leaves, and slot 1 frees.
5. QP 1 issues demand read {1} into slot 1 (generation 1). It is written, and its lookup misses with no free miss register, so the slot is marked untranslated.
6. The table read of step 2 returns. Its register names slot 1 at generation 1, and the slot would leave with the translation of QP 0's descriptor 2.

The shortest trace frees the slot once by a cancel and once by a delivery. The design review's case frees the slot by two cancels. It is the same fault, and rule 3 removes both. At full size the bench takes all 8 miss registers with slow table reads before step 5.

**STACK_KEEPS off (DR-3).** Bench case ``test=cancel_slots``.

1. QP 0 issues demand read A {0} and speculative read B {1}.
2. A's beat arrives and A's tag frees. QP 0 issues speculative read C {2}, which takes that tag.
3. C's beat arrives before B's. Without the rule C leaves the stack.
4. QP 1's demand read finds too few slots, and the cancel takes B, which is not QP 0's last read.

**BYPASS_MODIFY off.** Bench case ``test=qstate_bypass`` (to be added).

1. Cycle 1, a doorbell of QP 0 reads the word. Cycle 2, a second doorbell of QP 0 reads it.
2. Cycle 4, the first doorbell writes while the second computes from the word read in cycle 2.

**BYPASS_DATA off.** Bench case ``test=qstate_bypass`` (to be added).

1. Cycle 1, a doorbell of QP 0 reads the word. Cycle 3, a second doorbell of QP 0 reads it.
2. Cycle 4, the first doorbell writes while the second takes the word read in cycle 3 into its data stage, and computes from it in cycle 5.

In the traces the doorbells issue no read, and only the stale word shows the fault. The BYPASS_MODIFY and BYPASS_DATA traces are in the four-stage form. At full size the first doorbell finds the QP idle and issues a read, so a stale word would make the second doorbell issue the same read again. The bench case sends doorbells, and write-backs from short reads, to one idle QP one and two cycles apart, and checks that no descriptor is read twice and none is skipped.

**HOLD off.** Bench case ``test=qstate_bypass`` (to be added).

1. Five-stage form. Cycle 1, a doorbell of QP 0 reads the word. Cycle 2, a second doorbell of QP 0 reads it.
2. Cycle 5, the first doorbell writes. The second computed in cycle 4 from the word read in cycle 2.

**CANCEL_FENCE off.** Bench case ``test=cancel_fence`` (to be added).

1. QP 0 rings doorbells to PI 1 and PI 3, and a fetch request follows. The first doorbell finds no free resources and issues nothing. The second finds QP 0 idle and issues A {0}, and the fetch request issues speculative read B {1}.
2. The tag table decides to cancel B.
3. The write-back of A (DI 1), a fetch request of QP 0 and the cancel enter in three cycles.
4. The fetch request computes before the cancel and issues C {2}, with FI 3.
5. The cancel rewinds FI by 1 to 2. Descriptor 1 is never read again and descriptor 2 will be read twice.

9.6 What the models leave out
-----------------------------

Both models are untimed between the events they name, except that the pipeline model counts cycles inside the queue-state unit. The following are not covered by these runs.

* Sizes beyond those of section 9.1. In particular, the tag reserve is 1 instead of 8, and the slot reserve and the limit of 32 speculative records are not modelled, so a speculative read may take the last free slot.
* Ring wrap, ring size and the end-of-ring limit on read size, the ring base macro, configuration packets, doorbell rejection and the enable bit.
* The eligible map and the round-robin pick. Fetch requests enter the pipeline at any cycle for any QP.
* Completion errors, core reset and the drain of stale completions (DR-6), and the timing of ``host_cpl_ready`` (DR-8).
* The cache itself. A lookup hits or misses freely, and eviction, the tag check at the output and its reread are not modelled. With one miss register, misses on one page never share a register.
* The write-back queue. A write-back enters the pipeline in the cycle its read completes, at any time after the read issues.
* The one-cycle cancel decision is one atomic step, and the registered-victim form of section 5.5 is not modelled.
* The RTL has since moved the slot side of a cancel, the slot state write of an allocation and the push of a speculative record one cycle later, and marks the next head at its predecessor's claim rather than at its delivery (section 5.5 and review row DR-13). The models still describe the earlier form, so rules 1 and 6 and the claim marks of the RTL are covered by the bench alone until the models are brought up to date.
* The pipeline model checks the four-stage and five-stage forms of section 9.3 and no other. The five-stage form decides a read in its modify stage, one stage earlier than ``wqf_qstate``, and its cancel fence follows rule 10 rather than the scheduler's own signals.
